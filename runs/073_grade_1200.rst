Layout runs 073 to 084: the 1.2 GHz grade
=========================================

The grade builds release 1.1's RTL with ``core_clk`` at 833 ps and
``axi_clk`` at 1,666 ps, in ``build/g1200`` with its own constraints and flow
configurations. Release 1.1's layouts are not touched. Each run below was
judged at placement or global route with ``flow/scripts/path_classes.tcl``,
which gives the worst setup slack of each path class at the slow corner,
the clock offset of the registers on port paths from the mean arrival, and
the share of each threshold voltage. Figures before the tree are on ideal
clocks; later ones are on propagated clocks with the port budgets counted
from the mean arrival, as sign-off counts them. SRAM paths rest on the
SRAMs' typical-only views and are estimates. Until run 083 the report
read the constraints before the wires, so the port budgets' reference
register was chosen without them. Port classes on propagated clocks before
run 083 therefore read up to 18 ps low (the routed lane's ``desc_ready`` read
-7.8 ps where it meets by +0.1 ps); the other classes are not affected.

First placement
---------------

Run 073 placed the lane at 833 ps with SLVT allowed and release 1.1's port
budgets in picoseconds (the top keeping 690 ps of each header input, 620 ps
of ``hdr_valid``, 660 ps of ``desc_ready`` and 730 ps of each descriptor
output). The top (run 079) was placed and globally routed on the views of
lane run 078. Worst slack by class, ps:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Class
     - Worst
     - Lever chosen
   * - Lane ``hdr_data`` in
     - +36.9
     - the top's real minimum delay instead of 0 ps, so that the input
       slots get no hold buffers (G2)
   * - Lane ``hdr_valid`` in
     - -4.3
     - budget derived again from the top's crossing with SLVT repeaters
   * - Lane ``desc_ready`` in
     - -9.9
     - budget derived again, a balanced tree
   * - Lane descriptors out
     - -21.1
     - budget derived again, a balanced tree
   * - Lane SRAM read to compare
     - +96.9
     - none
   * - Lane register to register (stall, request)
     - +58.0
     - none
   * - Top header ports (lanes 1 and 3)
     - -21.5
     - SLVT (repair), the handshake wires on M6 and M7
   * - Top ``desc_ready`` (lanes 0 and 2)
     - -42.2
     - as above
   * - Top descriptor ports
     - +31.9
     - none at global route
   * - Top request crossbar
     - +22.1
     - SLVT on its RVT cells, chosen by the repair
   * - Top bank compare and return
     - +111.0
     - none
   * - Top response crossbar
     - +22.9
     - none at global route
   * - Top AXI ports and AXI to core
     - +195.1
     - none

At run 073 the lane had 11.3% SLVT cells, at run 079 the top 19.7%.
The repair put SLVT on the cells of the failing paths by slack, RVT and LVT
cells alike, so the ranking of G4 (SLVT first on RVT paths) is what the
repair's choice by slack gives.

Lane
----

Run 074 took the header inputs' minimum delay of 15 ps (release 1.1's top
reached the header pins of lanes 0 and 2 in 20 ps at FF) and budgets of
640 ps (``hdr_data``, ``hdr_ready``), 580 ps (``hdr_valid``), 640 ps
(``desc_ready``) and 660 ps (descriptors out). Hold at FF still put 73 ps of
buffers on ``hdr_data[162]``, because the input slots are clocked behind
their gates, 36 ps after the mean arrival at FF::

  input external delay           15.0  149.2
  hold2712/Y (BUFx4_ASAP7_75t_R) 16.2  166.5
  ...data[0]$_DFF_P_/CLK               178.7   (mean 134.2 at the reference)

An earlier gate would take the same time from ``hdr_valid``'s enable setup,
which had 0 ps. Run 075 holds the header inputs 60 ps after the mean instead,
a delay that the top provides: lanes 1 and 3 take about 100 ps to cross the
band at FF, and the short paths of lanes 0 and 2 get their hold buffers in
the top, where they have setup slack. ``hdr_data`` went from -20.4 to
+24.4 ps. Run 076 moved 15 ps of ``desc_ready`` and 10 ps of the
descriptor outputs into the lane (610 and 650 ps), which left
``desc_ready`` to ``status[2]`` at -26.0 ps: the tree had spent skew on
other paths and clocked that register 73 ps before the reference at SS.

Run 077 builds the tree balanced (``tools/grade_1200.mk``: no skew spent on
data paths, 40 ps at most). The port registers then lie -9.6 to +14.6 ps
from the mean arrival, and the worst slack at global route went from -26.0
to -12.8 ps. Run 078 routed it with one repair on the extracted wires
(``tools/lane_routed_repair.tcl``). Sign-off's timing checks
(``signoff run --only timing``) then read setup at -0.3 ps on three ends
(``desc_ready`` to the head registers) and shift hold at -32.1 ps on
``hdr_data``, since the shift constraints still had 0 ps there. The shift
SDC now holds the header inputs 60 ps after the mean as well, by the same
wires. Run 083 repairs after the tree on estimates from the extraction rules
(below), and sign-off's timing checks pass: setup +7.5 ps, hold +5.6 ps,
36 of 36 slack items, clocks, sdc, constrained and exceptions passing.

Top
---

Run 080 routes the eight handshake wires that cross the band and a channel
(``hdr1_valid``, ``hdr1_ready``, ``hdr3_valid``, ``hdr3_ready``,
``desc0_valid``, ``desc0_ready``, ``desc2_valid``, ``desc2_ready``) on M6
and M7 (``tools/host_crossings.tcl``). At global route the header class went
from -21.5 to -1.7 ps and ``desc_ready`` from -42.2 to -31.2 ps. Run 081
routed it and missed badly on the flow's extraction::

  descriptor ports          -80.4 ps  u_lane0/desc_data[112] -> desc0_data[112]
  request crossbar          -56.2 ps  u_config.cfg_wr_data[102] -> gen_bank[6]...wd_in[102]
  header ports              -46.0 ps  hdr3_data[197] -> u_lane3/hdr_data[197]
  response crossbar         -43.0 ps

The top has no repair after global route (its crosstalk buffering had
overflowed the band), so the repair after the tree is the last before
routing, and it ran on placement estimates that came out 40 to 80 ps short
of the extracted long wires. Run 082 has that repair estimate the wires from
the extraction rules (``tools/grade_set_rc.tcl``) and aim 40 ps above setup.
At global route every class met (worst +2.6 ps on ``desc2_ready``), and
routed every class met by at least +16.0 ps on the flow's extraction. Run 084
is the same top on the views of lane run 083: every class at least +24.2 ps
routed, with 21.0% SLVT cells.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 14 14 28

   * - Run
     - Level
     - Stage
     - Worst, ps
     - SLVT
     - Change
   * - 073
     - lane
     - placement
     - -21.1
     - 11.3%
     - release budgets at 833 ps
   * - 075
     - lane
     - global route
     - -17.4
     - 9.3%
     - 60 ps header minimum
   * - 077
     - lane
     - global route
     - -12.8
     - 8.3%
     - balanced tree
   * - 083
     - lane
     - routed
     - +7.5 (sign-off)
     - 9.0%
     - estimates from the extraction rules
   * - 079
     - top
     - global route
     - -42.2
     - 19.7%
     - first run
   * - 081
     - top
     - routed
     - -80.4
     - 18.8%
     - crossing handshakes on M6 and M7
   * - 084
     - top
     - routed
     - +24.2
     - 21.0%
     - estimates from the extraction rules, 40 ps aim

The scan enable's paths into the lanes show -70 to -150 ps in the layout
flow, which leaves ``scan_en`` free. Sign-off holds it at 0 in ``func`` and
times shift at 10 ns, so these paths are not judged.
