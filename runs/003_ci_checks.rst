Run 003: the CI checks on bad inputs
====================================

The checks of ``make ci-flow`` (``flow/scripts/check_placed.tcl``) were run on
the lane's global placement of run 001 and on four inputs made bad on
purpose, each a copy in the build folder. Every bad input stopped the check
with a failing exit code, and the good one passed.

.. list-table::
   :header-rows: 1

   * - Input
     - Exit
     - Message
   * - committed database and constraints
     - 0
     - the run ends: pass
   * - constraints with a false path from a port that does not exist
     - 2
     - ``[ERROR STA-0366] port 'no_such_port' not found.``
   * - constraints without the output delays of the requests
     - 2
     - ``check_setup: 85 unconstrained endpoint(s), first mreq_bank[0].``
   * - one adjacency SRAM moved to the origin and unfixed
     - 1
     - not fixed, outside the core, overlapping the subnet SRAM
   * - the VDD pin of one cell disconnected
     - 1
     - 1 supply pins are on no supply net

The grid itself is checked at the floorplan, where only macros and taps are
placed, because cells that global placement has not yet put on rows are not
on the rails. No bad floorplan grid was tried.
