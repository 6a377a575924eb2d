Run 001: first lane synthesis and placement
===========================================

The lane RTL of commit 44955da was synthesized at the slow corner in RVT and
LVT, with every register kept, and placed at 943 ps with the committed
``constraints/irb_lane_func.sdc`` (5% derate, 30 ps setup uncertainty, ideal
clock). Make targets: ``synth-lane`` and ``place-lane``.

Size
----

Synthesis gave 9,518 standard cells (4,045 registers, 34 clock gates) and
the six SRAMs. That is under half of the 20,000 cells that the plan
estimated, at 0.18 um² a cell. No SLVT cell was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Floorplan (scan flops in)
     - Detailed placement
   * - Standard cells
     - 9,518
     - 9,520
     - 11,368
   * - Cell area (um²)
     - 1,752
     - 2,051
     - 2,204
   * - Utilization, cells and macros over the core
     - 53.0%
     - 54.8%
     - 55.7%

The floorplan script sized the core at 164.862 x 100.440 um (die 167.022 x
102.600 um) for 53% utilization, with the height set by the 84 um adjacency
SRAMs and a 16 um strip at the band edge. The lane is therefore 30 um
narrower than the planned 195 um. The placement adds about 1,850 buffers:
the ``scan_en`` tree (198 buffers), port buffers and timing repair.

Scan
----

All 4,045 flops became SDFH scan flops after the floorplan and were
stitched by location after the first global placement into ten chains of
404 or 405 flops, all on ``core_clk``.

Timing
------

At detailed placement the worst slack is -10.1 ps and the total -10.1 ps,
one endpoint, against a target of -47 ps. The failing path runs from the
pending buffer's read pointer through the head-entry select to the entry
count::

  Startpoint: u_pending.read_pointer[0]$_DFFE_PP_
  Endpoint: u_pending.count[4]$_DFF_P_
      80.67   80.67 v u_pending.read_pointer[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
  ...  23 loads on net1121 after two inverters of repair
      65.11  429.16 v _10816_/Y (AND4x1_ASAP7_75t_L)
      52.35  545.70 ^ rebuffer2030/Y (INVx2_ASAP7_75t_L)
      41.05  761.87 ^ _15200_/CON (FAx1_ASAP7_75t_R)
      60.78  889.73 v _15211_/Y (AO33x2_ASAP7_75t_R)
                -10.09   slack (VIOLATED)

Fourteen cells, half of the delay in fanout of the decoded read pointer and
the pop condition before the count adder. Synthesis already showed the
pending buffer as the deepest logic: its worst path without wires ran from
``u_pending.response_index[1]`` into the entry results at -48 ps.

Layout
------

The SRAM pairs line the north edge, subnet pair at the west, then the
adjacency ways 0 and 1 and 2 and 3, each pair with its pin edges facing a
10 um channel. The adjacency channels and the 6 um gaps between pairs hold
logic. The subnet channel stays empty: its read logic was drawn south to the
rows under the pairs, 20 to 60 um from the SRAM pins. Headers enter at the
south end of the west edge, descriptors leave at the south end of the east
edge, and requests, responses and configuration are on the south edge.

Runtime
-------

Synthesis 15 s, floorplan to detailed placement 23 s on 8 threads (global
placement 9 s).

Not checked
-----------

Hold, the clock tree and routing were not run. Timing uses ideal clocks and
placement wire estimates, and the SRAM paths rest on typical-only views.
