Multi-hit runs at two ways
==========================

The derivative's first whole sign-off runs (``signoff_lane_2way_001`` and
``signoff_host_2way_001``) ended SIGNOFF OPEN on one bench run per level.
A1's testbench patch writes the ``multi_hit`` runs' keys to fixed ways and
pairs, and the second copy of each two-hit key went to way 3 or pair 1, which
a lane of two ways does not have::

  BENCH FAIL multi_hit: two hits: multi-hit flag is 0, expected 1 (edge 277, ...)
  BENCH FAIL multi_hit: read of 040 returned 00000000, expected 00000008 ... (edge 1715, ...)

Because every run must pass, the coverage, mutant and netlist runs of both
levels failed with them.

Fix
---

``derivative/tb.patch`` is applied after A1's patches and
``derivative/adj_ways.patch`` to the derivative's copy of the sources alone
(``make sources-2way``). It places each key by ``ADJ_WAYS`` (*Specification*,
section *Building the derivative*). The released testbenches, A1's patch and
the configurations of release 1.1 and the grade are unchanged. At two ways the
top's run leaves out the IPv6 key in two pairs and the IPv6 key with its even
word alone in pair 1, and says so in its log::

  multi_hit: case left out: an IPv6 key in two pairs, since 2 ways hold one pair; the steps that set a flag with it use the IPv4 key in ways 0 and 1
  multi_hit: case left out: an IPv6 key in pair 0 with its even word alone in pair 1, since 2 ways hold one pair

The pending rows of the two runs and of the coverage, mutant and netlist
checks that they blocked were removed.

Four ways
---------

``make tb-patch-four`` copies A1's sources twice, prints every table write of
the testbench package in both copies, applies the patch to one and runs both
``multi_hit`` runs on each with the simulator (seed 1). The logs were the
same line for line::

  lane bench: the same 16 lines, 11 table writes, at four ways
  host bench: the same 35 lines, 27 table writes, at four ways

The lane bench's writes go to way 2 (single hit) and ways 1 and 3 (two hits),
and the top bench's to way 2, pair 1, ways 1 and 3, pairs 0 and 1, way 0 and
pair 0 with its even word in pair 1, as in A1's runs. With
``tests/cases/tb_patch_four_moved_way.patch`` on top, which moves the lane's
single-hit key to way 3, the check failed::

  lane bench: the logs differ at four ways, see build/2way/four/lane.diff
  7c7
  < table write: way 2 index 66
  ---
  > table write: way 3 index 252

Broken flags
------------

``make bench-2way-bad`` runs both ``multi_hit`` runs on the derivative's
sources with each patch of ``tests/cases/multi_hit_*.patch`` applied to
``irb_lane_output.sv``. Each run failed:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Flag
     - Lane bench
     - Top bench
   * - never set
     - two hits: flag 0, expected 1 (edge 98)
     - status read 00000000, expected 00000008 (edge 1286)
   * - set by a single hit
     - status 1000 where the model requires 0000 (edge 163)
     - status read 00000008, expected 00000000 (edge 1192)
   * - not cleared by a write of 1
     - write of 1: flag 1, expected 0 (edge 108)
     - status read 00000008, expected 00000000 (edge 1910)

``make tb-patch-2way`` runs the three steps and the moved-way case, and is a
step of CI.

Sign-off
--------

``signoff run --only lock,design,bench,coverage,mutants,gatesim`` on each
derivative level, with its own output folder, on the layouts of runs 095 and
096, with the pending rows removed:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``irb_lane_2way``
     - ``irb_host_2way``
   * - bench
     - 14 of 14 items
     - 16 of 16 items
   * - lines, branches
     - 100% (317 of 317), 100% (124 of 124)
     - 100% (588 of 588), 99.6% (226 of 227)
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - gatesim
     - 22 of 22 items
     - 24 of 24 items
   * - verdict
     - SIGNOFF PARTIAL, 6 passed
     - SIGNOFF PARTIAL, 6 passed

The top's one branch not covered is the ``else`` of ``irb_axi_slave.sv``
line 133. The lane's coverage and mutants count its second testbench
(``tb/irb_lane_ways_tb.sv``) as well, and sign-off notes that the main bench
alone gives 100% in all four figures, which is what a release counts. Throughput
(3.435 headers per cycle) and latency (12 cycles) are unchanged. That
throughput counted headers to hosts that were never placed, which send no
MAC-VRF request; ``runs/103_axi_reset_fix.rst`` gives the figure measured
with placed hosts alone.
