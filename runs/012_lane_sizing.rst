Runs 012 and 013: lane sized for its scan flops and taps
========================================================

The lane core of run 008 was sized from the synthesized cells at 53%. The scan
swap (an SDFH flop is 0.072 um² larger than its DFFHQN), 3,839 taps and the port
and ``scan_en`` buffers brought it to 56.4% at global placement, over the
plan's 53% by more than the floorplan check allows. The floorplan script now
counts each flop at the size of its scan flop and adds the taps that its rows
will get (every 25 um and at both ends of about two pieces a row).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 012
   * - Core (um)
     - 164.862 x 100.440
     - 172.584 x 100.440
   * - Die (um)
     - 167.022 x 102.600
     - 174.744 x 102.600
   * - Utilization at global placement, without taps
     - 55.7%
     - 53.2%
   * - Utilization at global placement, with taps
     - 56.4%
     - 53.9%
   * - WNS at detailed placement (ps)
     - -33.7
     - +9.2
   * - TNS at detailed placement (ps)
     - -52.2
     - 0

Run 012 also takes the lane RTL of commit 83ddcce (9,250 standard cells,
4,053 registers), whose selects no longer fan out on the SRAM data and
rewrite paths, so the change of slack is not the sizing's alone. The
floorplan estimated 4,056 taps, and tapcell placed 3,997. The worst path at
detailed placement meets by 9.2 ps, from ``hdr_valid`` to
``u_input.hdr_ready``; the test-mode reset paths of run 008 meet as well.
The CI flow and the equivalence of its netlist with the RTL passed again.

Run 013 placed the top of commit 8130641 (11,464 standard cells) with the
views of this lane. The die stays 429.678 x
330.480 um, and the strips beside the lanes narrow to 34.1 um. After the
timing repair of the placement stage one endpoint misses, by 0.93 ps::

  Startpoint: gen_lane[1].u_lane
  Endpoint: u_axi_slave.s_axi_rdata[1]$_DFF_P_

and the worst ``core_clk`` path, from the queue of lane 3 to the request
multiplexer of bank 1 (critical path 1 of the plan), meets by 9.5 ps. The
descriptor crossing that missed by 64.5 ps in run 010 now meets. The top has
27,323 standard cells after repair, 3,725 um², at 68.9% of the die with the
lanes and banks. Both levels' figures rest on ideal clocks; the top's also on
the lane's timing view from its placed database, so they are estimates.
