AXI reset fix
=============

The AXI slave cleared ``BVALID`` and ``RVALID`` only from its synchronized
reset, which reaches it two AXI edges after ``axi_rst_n`` is sampled low. A
``CONFIG`` write taken at AXI edge 0 with BREADY held at 0, and the pin
driven low between edges 4 and 5 (A = 5), raised ``BVALID`` at edge 5 and
dropped it only at edge 7. The new top bench run ``reset_axi_valid`` (24
cases, the reset 0 to 11 AXI cycles after the transfer, 4 to 6 cycles long)
shows it on the sources of A0, A1 and the derivative alike::

  reset_axi_valid: CONFIG write: BVALID at 1 after 17 of 60 edges that sample axi_rst_n low, 2 rises, at 1 after 0 of 144 edges past the release
  reset_axi_valid: STATUS read: RVALID at 1 after 24 of 60 edges that sample axi_rst_n low, 1 rises, at 1 after 0 of 144 edges past the release
  BENCH FAIL reset_axi_valid: BVALID or RVALID at 1 after 41 edges that sample axi_rst_n low (3 rises) and after 0 edges past the release (edge 1401, 1321.615 ns, seed 1)

With ``eco/axi/rtl.patch``, which gates both ports with the pin in
``irb_host``, the run passes on all three, and the ten other top runs give
the same logs as without it (``make bench-axi-reset``).

Layout change
-------------

Every top is frozen, so the fix is ``eco/axi_host.tcl`` on each routed top
(layout runs 103 to 106 in ``runs.csv``), each in about 20 s. The first
version put the gate in front of the port buffer at the south edge, which
left 340 um of new wire on x1 drivers; after extraction the slave's inverter
drove 24.9 fF at a slew of 388 ps and the spare 25.6 fF at 412 ps, over
AO22x1's 23.04 fF and the library's 320 ps. A second version chose the spare
by the setup slack of trial edits on estimated wires, which read 250 ps worse
than extraction and again chose a far spare (bank 3's group, slew 412 ps).
The script now takes the place on the response's chain, the net of the pin's
chain and the spare with the least wire, counting the wires of the x1
drivers in full and the pin's, behind its buffers, at half. Each top then
took two AO22s of the bank-0 spare group, next to the slave's fence.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 17 17

   * - Top
     - Spares and sinks
     - Nets rerouted
     - Port slack, SS
     - Spare slew
   * - A0
     - ``spare_bank0_ao22_3`` and ``_4`` into ``rebuffer3947`` and
       ``rebuffer13524``
     - 7
     - +387.3, +382.0 ps
     - 220, 194 ps
   * - A1
     - the same
     - 7
     - +387.3, +382.0 ps
     - 220, 194 ps
   * - Grade
     - ``spare_bank0_ao22_3`` and ``_4`` into the port buffers
       ``output1670`` and ``output1705``
     - 7
     - +177.5, +165.9 ps
     - 166, 175 ps
   * - Derivative
     - ``spare_bank0_ao22_3`` and ``_1`` into ``rebuffer4151`` and
       ``rebuffer13224``
     - 7
     - +395.0, +486.9 ps
     - 168, 30 ps

The port slack and slew come from a timing session on each fixed top's own
extraction in ``func`` at SS, outside sign-off. No cell is added, moved or
resized. Before the fix the same ports had +668 to +698 ps (A0) and +545 to
+585 ps (derivative) on estimates.

Sign-off
--------

Whole runs, one at a time, on the build in ``build/`` that started empty at
commit 9461ba3 (DEF and GDS digests of release 1.1 and the grade as at
release 1.2), with the lanes first for the tops' levels check:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Verdict
     - Setup SS, hold FF
     - Top drop, VDD and VSS
   * - ``signoff_host_axi_001`` (A0)
     - SIGNOFF PASS, 30 checks
     - +14.8, +9.0 ps
     - 1.018%, 1.052%
   * - ``signoff_host_a1_axi_001`` (A1)
     - SIGNOFF PASS, 30 checks
     - +14.8, +9.0 ps
     - 1.018%, 1.052%
   * - ``signoff_host_1200_axi_001`` (grade)
     - SIGNOFF PASS, 30 checks
     - +19.2, +8.2 ps
     - 1.157%, 1.191%
   * - ``signoff_host_2way_axi_002`` (derivative)
     - SIGNOFF PASS, 30 checks
     - +18.9, +9.9 ps
     - 0.949%, 0.933%

Each frozen check found no cell added, moved or resized and no change to
the placement, base layers, clock tree, pins or outline, and counted 7 nets
rerouted (8 at the derivative). Every level caught 30 of 30 mutants and 20 of
20 in control logic. The lanes' runs (``signoff_lane_013``,
``signoff_lane_a1_011``, ``signoff_lane_1200_004``, ``signoff_lane_2way_003``)
passed with the figures of the run at 72bdd61.

The derivative's first run, ``signoff_host_2way_axi_001``, was stopped after
its design check failed::

  FAIL  design       13 of 14 items passed, 177 s
          fail bench/runs: 13 runs (at most 12)

A1's and the derivative's top benches already hold twelve runs, so the new
run made thirteen. ``eco/axi/tb_reset_axi.patch`` has ``reset_axi`` go on
into the new cases on those two sources instead, and their configurations
list twelve runs; ``make bench-axi-reset`` shows ``reset_axi`` failing there
without the fix. A0 and the grade keep the new run on its own (eleven runs).

The derivative's workload now sends headers to placed hosts alone
(``derivative/tb.patch``). In sign-off's bench, 4 of 72 hosts were not
placed and the pools held 8 hosts on each bank:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Derivative top
     - Before (``signoff_host_2way_002``)
     - After (``signoff_host_2way_axi_002``)
   * - Headers per cycle
     - 3.435
     - 3.258
   * - Power at full load
     - 153.1 mW
     - 152.9 mW
   * - Top drop, VDD and VSS
     - 0.949%, 0.933%
     - 0.949%, 0.933%
   * - Idle ratio (own check)
     - 9.39%
     - 9.60%

Own checks
----------

``make own-checks-axi-LEVEL`` on each fixed level:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Level
     - Own checks of both levels
     - Checks of the fix
   * - A0
     - 15 of 15, flat timing +7.2 ps, idle ratio 9.77%
     - 2 spare gates, XOR 0 layers, equivalent
   * - A1
     - 15 of 15, flat timing +7.2 ps, idle ratio 9.77%
     - 10 spare gates (change a and the fix), XOR 0 layers against A1 and
       against A0, equivalent
   * - Grade
     - 15 of 15, flat timing +8.3 ps, idle ratio 9.57%
     - 2 spare gates, XOR 0 layers, equivalent
   * - Derivative
     - 15 of 16, flat timing +6.4 ps, idle ratio 9.60%; lane budgets
       -6.8 ps, as before the fix and listed open
     - 2 spare gates, XOR 0 layers, equivalent

The first A0 run reported its spare count under another name than the one
the wrapper looks for, and failed for that alone (2 gates); the make rule
now passes the level's name. The A1 comparison with A0 was run by the same
command before it joined ``make own-checks-axi-a1``. The release checks
(``signoff run --release``) then ran on each fixed top, and on the
derivative's original top after a whole run that recorded its new bench
(``signoff_host_2way_003``: 3.258 headers per cycle, 152.9 mW, 29 checks,
own checks 15 of 16 with the idle ratio at 9.60%). Each fixed top ended in
SIGNOFF PASS with 31 checks and the original top with 30, each record check
21 of 21; A1's fixed top passed at its second release run, after its lane's
GDS, written again by A1's script, had a whole run of its own
(``runs/signoff_runs.rst``, section *Release runs of the AXI reset fix*).
