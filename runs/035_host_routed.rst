Runs 032 to 035: the routed top
===============================

The top of RTL 6943928 (lanes ``u_lane0`` to ``u_lane3``) was routed on the
views of the lane of run 032 and merged with its GDS (``make handoff``).

Run 032 routed the top with 37 violations left, all between the VDD and VSS
straps of the M8 and M9 mesh::

  Violations left: 21 Metal Spacing on M9, 16 Metal Spacing on M8.

The straps are 1.6 um wide and stood 0.8 um apart, and the technology asks
1 um between metal of 1 um and wider along runs of 1.8 um and more. The grid
now spaces them by 1 um (``flow/scripts/host_pdn.tcl``); run 033 routed with
no violation.

Without the repair after global route, three kinds of end missed hold once
the wires were real (run 033, extracted):

.. list-table::
   :header-rows: 1

   * - Paths
     - Corner
     - Ends
     - Worst (ps)
   * - bank SRAM read data to the bank response registers
     - slow
     - 28
     - -20.4
   * - ``scan_in`` to the first flop of a queue's chain
     - slow and fast
     - 1
     - -14.1

Bank 0's SRAM is clocked at 325 ps against a register mean of 472 ps, the
farthest of the eight from its aim of 40 ps ahead, and its read data then
reaches the response registers early. A round of repair on the routed
database (``flow/scripts/routed_repair.tcl``, run after the detailed route)
mends them with 38 buffers, routes and extracts again, and keeps 5 ps of
hold in hand (run 035, 80 s). Run 034 stopped in that script, which read the
flow's hold margin, a setting that the route stage no longer holds; the
margin of 5 ps is now written in the script.

.. list-table::
   :header-rows: 1

   * - Figure, flow extraction, lanes by their views
     - Run 035
   * - Setup WNS, slow corner, ``scan_en`` and ``test_mode`` at 0 (ps)
     - +46.2
   * - Setup WNS, slow corner, test pins free (ps)
     - -100.0 (4 ends, ``scan_en`` into the lanes)
   * - Hold WNS, fast corner (ps)
     - +5.9
   * - Hold WNS, slow corner (ps)
     - +11.0
   * - Setup WNS, fast corner (ps)
     - +228.6
   * - ``core_clk`` register arrival, slow (ps)
     - 448.1 to 528.6, mean 472.4
   * - ``axi_clk`` register arrival, slow (ps)
     - 468.7 to 484.0, mean 480.2
   * - Lane clock pins, slow (ps)
     - 182.2 to 198.0, about 300 more inside each lane
   * - Bank SRAM clock pins, slow (ps)
     - 324.8 to 474.8
   * - ``core_clk`` register arrival, fast (ps)
     - 224.6 to 257.1, mean 237.7
   * - Global route overflow
     - 0
   * - Detailed route violations
     - 0
   * - Standard cells of the top, without taps and fill
     - 23,508
   * - Their area (um²)
     - 3,370.9
   * - Hold buffers
     - 1,138
   * - Spare instances, area share
     - 996, 3.02%
   * - Utilization, cells, banks and lanes over the core
     - 65.7%
   * - Die (um)
     - 440.208 x 338.580
   * - Signal wire length (um)
     - 822,033

The four spare groups each hold 200 gates, 8 scan flops and 41 ties, beside
the response registers of each bank pair. The layout from floorplan to GDS
takes about 4 minutes on 8 threads, the detailed route with its repair 80 s.
No slew, capacitance or fanout limit is broken in the final report.

The setup misses with free test pins are the paths from ``scan_en`` into the
lanes, whose views ask for the enable about 200 ps after the clock. They exist
only in the flow's constraints, which leave ``scan_en`` and ``test_mode`` free
so that the shift paths get hold repair; sign-off holds both at 0 in
``func``, and ``shift`` runs at 10 ns.

Not checked here: the top was not run through sign-off's checks, and its
timing rests on the lane's views from its routed layout and on the SRAMs'
typical-only views, so it is an estimate. The lane's own misses (run 032)
stand behind its views: the top reads them as setup arcs at the lane's
``hdr_valid`` and ``desc_ready`` pins.
