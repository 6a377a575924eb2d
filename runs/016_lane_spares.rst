Run 016: spare cells in the lane
================================

The spare cells of revision A1 are made after global placement by
``flow/scripts/lane_spares.tcl``, with the procedures of
``flow/scripts/spare_cells.tcl``. Every instance name starts with
``spare_``: ``spare_GROUP_KIND_N`` for gates and flops and
``spare_GROUP_tie_N`` for their tie cells, whose nets are
``spare_GROUP_low_N``. The first whole sign-off run of the lane (record
``signoff_lane_001``) stopped on tie nets named like their tie cells, which
the netlist reader refuses, so the nets now have names of their own.

Each lane gets two groups, each of half of 3% of the standard-cell area at
global placement, so that the share stays above 2% once the tree and the
repairs have grown the lane. The adjacency group stands beside the per-way
hit registers (``u_lookup.result_hit``), the status group beside the status
register (``u_output.status``). A group is laid out loosely around the
centre of those registers and legalized by detailed placement. The kit has
no 2:1 multiplexer, so AO22 stands in for it.

.. list-table::
   :header-rows: 1

   * - Cell
     - Each group
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 60 each
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``
     - 30 each
   * - ``SDFHx1`` scan flops
     - 8
   * - ``TIELOx1``, one for each 12 tied inputs
     - 61

Gate inputs and flop data inputs are tied low. The gates and ties carry
dont_touch, set once they are wired, since a held instance takes no new
connection. The flops stay free of it: the tree builder hangs them on its
leaves of ``core_clk`` like any register. Each group's flops enter the scan
chain of the scan flop nearest to the group, one after the other, between
that flop and its successor, and take its scan enable; the chains then hold
at most 413 flops against the limit of 500.

Run 016 placed the spares in the rows where the hit registers stood, the
mouth of the channel between the adjacency pairs, which the global route of
run 019 found crowded. The groups now keep below the SRAMs' lower edge.

In run 029 (RTL d6c6aae) the routed lane holds 738 spare instances, 600
gates, 16 flops and 122 ties, 73.3 um² or 2.78% of its 2,636 um² of standard
cells. The placed netlist with the spares was proved equal to the RTL with
``scan_en`` at 0 (the equivalence check, exit 0, 8 s).
