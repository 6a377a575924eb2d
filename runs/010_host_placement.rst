Runs 009 and 010: top placement with timing repair
==================================================

Both runs place the top of the lane views from run 008 and add the flow's
timing repair after detailed placement (stage ``3_6``), since the band's
wires of up to 300 um need repeaters sized for timing.

Run 009 moved each lane's queue fence from the band edge rows under the whole
lane to those under the half of the lane nearer the die centre, because
every queue feeds all eight banks. Repair then met every functional path; the
four endpoints that failed were the lanes' ``scan_en`` pins, whose timing
view asks for the enable about 200 ps after the clock.

Run 010 removed the rows of the two channels between the lanes, which the
plan keeps free for the headers, descriptors and south-edge wires that turn
there. The AXI and configuration logic that had stood in the south channel
moved to the band centre. The descriptors of lane 0, which cross the band to
the east edge, lost their repeaters in the channel::

  Startpoint: gen_lane[0].u_lane
  Endpoint: desc0_data[179] (output port clocked by core_clk)
                -64.45   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - WNS, flow constraints (ps)
     - -84.4
     - -199.0
   * - TNS, flow constraints (ps)
     - -219.8
     - -4,652.4
   * - WNS with ``scan_en`` and ``test_mode`` at 0 (ps)
     - +40.0
     - -64.5
   * - TNS with ``scan_en`` and ``test_mode`` at 0 (ps)
     - 0
     - -4,071.0
   * - Standard cells
     - 25,366
     - 27,500
   * - Utilization, cells and macros over the die
     - 66.6%
     - 66.7%

In run 010, with ``scan_en`` and ``test_mode`` at 0, about 156 endpoints
fail: 91 descriptor ports of lanes 0 and 2 (critical path 5), 42 bank request
multiplexer registers (critical path 1), 10 bank SRAM inputs, 8 lane inputs,
the ready outputs of lanes 1 and 3 and one AXI read data register. The flow keeps the plain channels of the plan. The descriptor
crossing can take one of the spare latency cycles as a register in the band.

Figures rest on the lane's timing view from its placed database, with ideal
clocks at both levels, so they are estimates. The clock tree, hold and
routing were not run.

Runtime on 8 threads: floorplan 10 s, global placement 38 s, repair and
detailed placement 21 s, placement timing repair 12 s.
