Sign-off run lane 001: first whole run on the routed lane
=========================================================

The first whole ``signoff run signoff/irb_lane.toml`` (four cores) read the
routed lane of the layout flow's second pass, with its spare cells, at RTL
commit 68e8436. It ended in SIGNOFF FAIL after 18 minutes. The function,
layout and deck checks that could read the layout passed: design, bench
(ten runs), coverage, mutants, size, placement, grid, routing, macros, drc,
lvs, corners, electrical, sdc, constrained, exceptions and clocks.

Two causes account for every failure.

The spare cells of the adjacency group have tie cells whose instance names
equal the names of the nets they drive (``spare_adjacency_tie_0`` and so on).
The sign-off tool reads the final netlist and stops on the clash::

  ERROR: Cannot add cell `\spare_adjacency_tie_0' because a signal with the
  same name was already created

so ``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim`` (final),
``power`` and ``ir`` could not run, and ``parasitics`` found 118 tie nets
with no parasitics. The spare script must give its tie nets names of their
own and the tie nets must be routed.

Setup misses at the slow corner in ``func`` on four endpoints, all of them
clock-gate enables driven by a lane input in its own cycle::

  desc_ready to u_output.u_head_gate.u_cell/ENA   -129.7 ps
  desc_ready to u_output.u_spare_gate.u_cell/ENA  -122.5 ps
  hdr_valid to u_input.g_slot[1].u_gate.u_cell/ENA  about -48 ps

The clock gate's clock pin arrives at about 105 ps, while the port budget
counts from the mean arrival at the registers, 281 ps, because most
registers sit two buffer levels below a gate. A gate enable therefore loses
about 170 ps against a register input. The output skid buffer is changed so
that its gate enables come from registered state alone and ``desc_ready``
acts only on data selects. The input slots must keep their clocks stopped in
an idle lane, so ``hdr_valid`` stays on their gate enables, and the gates are
restructured so that their clock pins arrive nearer the mean. Hold met at every corner (+4.0 ps worst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS
     - -129.7 ps (4 of 8,856 endpoints)
   * - Setup WNS, func, TT
     - -29.6 ps (2 endpoints)
   * - Hold WNS
     - +4.0 ps
   * - Cell area
     - 2,672.8 um²
   * - Wire length
     - 187,010 um
   * - ``headers_per_cycle``, ``latency_cycles``
     - 3.279, 12

The ``record`` check failed because ``runs/signoff.csv`` has no row yet. It
is written by the first run that is worth recording.
