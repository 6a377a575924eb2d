Runs 005 to 007: fences in the band
===================================

Run 002 showed the band logic drawn to the die centre. These runs held it to
its banks and lanes with fences (``flow/scripts/host_regions.tcl``).

Run 005 fenced the bank pairs, each over its quarter of the band, and each
lane's band edge rows. Only registers and kept modules carry a path in their
names after flat synthesis, so the fences held 310 cells a pair while the
logic between the registers, with generated names, stayed outside. The fences
keep other cells out, so that logic went to the die edges and channels:
-2,137 ps at detailed placement. Synthesis then kept the modules of the bank
site, the request queue and the response multiplexer, and wrote a flat
netlist whose cells carry the module path.

Run 006 fenced all of each bank's and queue's cells (1,160 a pair), but the
pair fences covered the whole band. The configuration registers, whose data
go to all eight banks and four lanes, went to the south edge, and the write
data then ran through 20 buffers to the far banks: -1,329 ps.

Run 007 gave each pair fence only the pair and 8 um on each side, which
leaves the gaps between the pairs to the configuration and AXI logic, and
added the buffers of timing repair to the fence in which they lie, since
repair buffers join no fence and legalization had moved them up to 87 um.
Total displacement at detailed placement fell from 135,879 um to 26,856 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement WNS (ps)
     - Detailed placement WNS (ps)
     - Detailed placement TNS (ps)
   * - 002, no fences
     - -189.1
     - -125.7
     - -3,900.7
   * - 005
     - -2,045.0
     - -2,137.4
     - -3,079,958
   * - 006
     - -613.3
     - -1,329.1
     - -975,535
   * - 007
     - -188.3
     - -570.2
     - -68,097

In run 007 the worst paths were the request payload from a queue to a far
bank's request multiplexer, critical path 1 of the plan, now strung with the
slow buffers of design repair::

  Startpoint: gen_lane[0].u_queue.read_select[0]$_SDFFE_PP1P_
  Endpoint: gen_bank[6].u_bank.u_request_mux.key[31]$_DFF_P_
     104.4  104.4 v gen_lane[0].u_queue.read_select[0]$_SDFFE_PP1P_/QN
     ... eleven load_slew and rebuffer stages of 57 to 105 ps each
     187.2 1420.6 ^ gen_bank[6].u_bank._0886_/Y (AO221x1_ASAP7_75t_R)
                -570.1   slack (VIOLATED)

The placement stage of the flow repairs only slew and capacitance, so run
009 adds the flow's timing repair after detailed placement.
