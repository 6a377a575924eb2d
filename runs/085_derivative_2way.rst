Layout runs 085 to 101: the two-way derivative
==============================================

The derivative builds revision A1's RTL with ``ADJ_WAYS`` at 2 in
``build/2way``, with its own constraints and flow configurations. Release
1.1 and the 1.2 GHz grade are not touched. Path classes were read with
``flow/scripts/path_classes.tcl`` and the split of each lane pin path between
the levels with the lane budget report (``make lane-budgets-2way``). Figures
on SRAM paths rest on the SRAMs' typical-only views and are estimates.

First layouts
-------------

The first synthesis gave 8,959 cells in the lane (4,020 registers) and 11,392
in the top, against 9,781 and 11,561 in release 1.1. The lane floorplan
script, with a strip of 4 um under the SRAMs, made the lane 137.322 x
90.180 um at 53%, and the top's script made the die 407.916 x 313.740 um.
Both levels went to GDS in a few minutes each (runs 085 and 086). On the
flow's extraction every path class of the top met, which let the budgets be
read on a routed top rather than at placement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Class (run 086, routed, SS)
     - Worst, ps
     - Path
   * - Header ports
     - +9.1
     - ``hdr1_data[173]`` to ``u_lane1``
   * - Descriptor ports
     - +6.4
     - ``u_lane2/desc_data[86]`` to ``desc2_data[86]``
   * - Request crossbar
     - +14.2
     - lane 3 queue to bank 3 ``addr_in``
   * - Bank compare and return
     - +93.1
     - bank 4 ``rd_out`` to its response register
   * - Response crossbar
     - +15.8
     - bank 7 response to ``u_lane1/mrsp_egress[28]``
   * - Configuration
     - +39.4
     - ``u_config`` to ``u_lane3/cfg_wr_data[90]``
   * - Status read
     - +38.3
     - ``u_lane1/cfg_status[1]`` to the AXI read data

The flow's own worst path of run 086 (-62.9 ps) runs from ``scan_en`` to
``u_lane0/scan_en``, which sign-off holds at 0 in ``func``.

Global route of the lane
------------------------

The lane's global route ends with 1 track over on 1 gcell edge, in the
bottom gcell row under the way-0 adjacency SRAM, where the clock, reset and
scan pins meet the wires that leave the SRAM pin channel. Three changes were
tried, each a different cause, and none removed it (runs 087 to 091).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Trial
     - Overflow
     - Tightest area, um
   * - Run 085, strip of 4 um
     - 1 track
     - 65.0, 9.1
   * - Strips of 5 and 6 um (lane 1.1 and 2.2 um taller)
     - 1 and 1
     - 94.6, 13.7 and 80.9, 8.0
   * - Band-side pins moved under the logic rows
     - 2
     - 80.9, 8.0
   * - SRAM pin channels of 14 and 16 um
     - 1 and 3
     - 68.4, 8.0 and 70.7, 13.7

Detailed routing resolves the track with no violation, as in release 1.1's
lane. The lane keeps its strip of 4 um, and the item stays in
``signoff/pending``. The top's global route also ends with 1 track over on 1
edge (runs 086 and 096), resolved in the same way.

Lane budgets
------------

The lane budget report on run 086, as first written, found the top's part
above release 1.1's lane budgets in 7 of 11 classes, by up to 232.6 ps on the
responses. Every class was derived again from it, per port where a class
spread by more than about 50 ps, and the lane was rebuilt on those budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - 092, RVT and LVT
     - ``hdr_valid`` -20.3 ps to the input slots' clock gate enables, 30 hold
       misses in the flow's report, 6 tracks over
   * - 093, SLVT allowed, ``hdr_valid`` 595 ps
     - every class met in the flow
   * - 094, no grid halo under the SRAMs
     - sign-off hold -3.9 ps at FF on ``hdr_data[175]``, drop 0.445%
   * - 095, the grade's routed repair
     - sign-off setup +2.0 ps at SS and hold +1.5 ps at FF
   * - 096, top on lane 095 with SLVT
     - flow setup +10.4 ps; the report -34.6 ps (``cfg``)

The top's repair is steered by the lanes' timing views, so it spends on its
own part whatever a lane leaves at a pin, and its part of a class moved by
up to 100 ps between layouts. Three attempts to hold the split failed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Attempt
     - Worst margin
     - Kept
   * - 097, top repair on extraction-rule estimates aiming 40 ps above setup
     - -80.2 ps (``cfg``, as first written)
     - no
   * - 098 to 100, lane budgets raised to what the lane could take
     - -41.3 ps (``cfg_wr_table``), then -38.8 ps (``cfg_wr_data``)
     - no
   * - 101, each lane pin path bounded in the top's flow at the period less
       the lane's slack there
     - -88.4 ps (``mrsp``); the bounds through the lanes' outputs, which end
       at ports whose delays count from the mean arrival, miss by 272 ps
     - no

The report itself counted the top's register on its late launch or early
capture clock while the lane's reference is the mean. Counted at the mean,
within 60 ps of a budget, run 096 reads -6.8 ps (``desc``), -5.3 ps
(``rst_n``) and -0.8 ps (``cfg``), and every other class meets. Runs 095 and
096 were rebuilt byte for byte as the derivative's layouts, and the report's
miss is listed in ``signoff/pending``.

Static drop of the lane
-----------------------

The placed lane of run 085 was run for static drop before routing
(``make drop-placed-lane-2way``, 10% activity and the specification's SRAM
power): 2.53% on VDD and 1.84% on VSS, against 1.93% and 1.52% for release
1.1's placed lane by the same script, both peaking at a clock gate that still
drives its registers unbuffered. Routed, run 085 read 1.03% in sign-off. Its
peak was the top rail of the strip under the adjacency SRAMs, 23 um of it
with no via to M5, since the core grid's straps stopped short of the SRAM
grid's halo. With no halo below the SRAMs (run 094) the drop is 0.445%.

Not checked
-----------

The derivative's flat timing, clock tree, idle ratio and scan checks, and its
whole sign-off runs, are in the records of ``make signoff``
(``runs/signoff_runs.rst``). No A1-style ECO of the derivative is built, and
its spare cells are counted but not used.
