Sign-off runs of the routed levels
==================================

Both whole runs read the routed layouts of layout runs 032 (lane) and 035
(top), built from the RTL of commit d6c6aae, four cores each, one after the
other. Neither level is signed off.

Lane, run ``signoff_lane_002``
------------------------------

The spare cells' tie nets now have names of their own, so every netlist
check of run 001 could run: equivalence, RTL comparison, crossings, gate-level
simulation, power and IR drop all pass, as do DRC and LVS. 25 checks passed
and three failed::

  FAIL  structure    4 of 6 items passed
        fail constant_output: cfg_status[3]
        fail unread_input: hdr_data[0] ... (40 inputs)
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.016779 ns, hdr_valid to
        u_input.g_slot[0].g_group[0].u_gate.u_cell/ENA; 152 of 8870 endpoints miss
  ERROR record       runs/signoff.csv has no row for irb_lane

The structure items are the reserved status bit, tied to 0 in revision A0,
the header bits that the stage ignores and the returned request flag. They
are now listed under ``[[allow]]`` with their reasons, and ``--only
structure`` passes. The setup miss is the clock-gate lead of run 001, reduced
from -129.7 ps to -16.8 ps by the RTL changes of commits 2bbfddc, 39e2811 and
d6c6aae. The input slot's gate is clocked at 160 ps against a mean register
arrival of 272 ps, and ``hdr_valid`` takes 57 ps through its input buffer and
one AND gate. ``desc_ready`` misses by up to 8.5 ps at the output head
registers through its fanout of about 190. It stays open in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - Setup WNS, func, SS
     - -129.7 ps
     - -16.8 ps
   * - Setup WNS, func, TT and FF
     - -29.6 ps, met
     - +44.0 ps, +68.7 ps
   * - Hold WNS
     - +4.0 ps
     - +0.3 ps (FF)
   * - Clock skew, latency
     - not read
     - 43.4 ps, 250 ps
   * - IR drop
     - not run
     - 0.74% (limit 1.0%)
   * - Power on the workload
     - not run
     - 31.8 mW, 24.5 mW of it in the SRAMs
   * - Cells placed, cell area
     - not read
     - 15,279, 2,636 um²
   * - Coverage, lines and branches
     - not read
     - 98.9%, 97.9%
   * - Mutants caught
     - not read
     - 30 of 30, 18 of 20 in control logic

Top, run ``signoff_host_001``
-----------------------------

Setup passes at every corner in both modes, and DRC, LVS, routing, IR drop,
power, equivalence and the RTL comparison pass. The failures were::

  FAIL  crossings    1 of 4 items passed
        fail unlisted/func: u_lane0.cfg_status[3] (asynchronous) to u_axi_slave.s_axi_rdata[3]
        fail synchroniser/core_rst_n: core_rst_n to u_reset.lane_rst_n: stage 1 of 2 ...
  FAIL  slack        33 of 36 items passed
        fail hold/shift/FF: -0.022922 ns, axi_rst_n to u_reset.u_axi_sync.first_stage$_DFF_P_/D
  FAIL  gatesim      0 of 20 items passed
        fail synth/test=workload: fails from seed2, seed3, ones: irb_lane_pending.sv:316:
        Assertion failed ... pending entry completed twice or while free

The crossing check saw the test-mode bypass of the core reset synchronizer as
a second path from the pin, and the reserved status bits, which the lane's
timing view leaves unclocked, as asynchronous. Both are now listed with their
reasons, and ``--only crossings`` passes. The gate-level failures all came at
time 0, before the reset reached the lanes, whose RTL stands in the top's
gate-level runs: the lane's assertions did not wait for a reset as the top's
do. They now do (commits 29f34af and 51474cd), which leaves the netlists
unchanged. A first re-run of the gate-level check still failed with seed 3,
where the reset pipeline started with a single stray low that armed the
checks before the real reset, so the checks now wait for a reset held three
edges. The re-run after that change is recorded below. The hold miss in ``shift``
is open in ``signoff/pending``: the reset port is clocked there with no
minimum delay, and the layout flow repairs hold only in ``func``.

Re-runs after the fixes, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``crossings``
     - 1 of 4 items
     - 5 of 5 items (``signoff_host_001_crossings``)
   * - ``gatesim``
     - 0 of 20 items
     - 20 of 20 items (``signoff_host_001_gatesim``)
   * - ``structure`` (lane)
     - 4 of 6 items
     - 7 of 7 items (``signoff_lane_002_structure``)

The top's run had passed lock, size, structure, placement, design, equiv,
grid, coverage, rtl, parasitics, electrical, lvs, corners, macros, routing,
bench, power, exceptions, clocks, constrained, sdc, ir (VDD 1.04%, VSS
0.67% against 1.5%, with the lanes' power taken from their views) and
mutants when this record was written. Its DRC, which the tool checks window
by window over the whole die (89 of 306 windows done after 55 minutes), was
still running, so its result is not recorded here, nor the levels and record
checks that follow it. Setup at SS in ``func`` meets by
59.6 ps, on the header path of lane 1 across the band.

Lane run 003 and top runs 002 and 003
-------------------------------------

These whole runs read the layouts of runs 037 (lane) and 039 and 041 (top),
built from the RTL of commit 51474cd (see ``037_budget_split.rst`` and
``040_top_grid.rst``).

Lane run 003 (``--record``, six cores, 11.4 minutes) ended in SIGNOFF PASS,
27 checks passed and none failed. Setup at SS meets by 4.3 ps, on
``hdr_valid`` into an input slot's state register, and hold by 5.8 ps at FF.
The drop is 0.70%, and coverage 99.0% of lines and 98.4% of branches.

Top run 002, on layout run 039, was stopped after 18 minutes. Its LVS and DRC
read a GDS of run 035, since the views of a level are made from its database
and the GDS is a target of its own, which had not been made again::

  FAIL  lvs          0 of 3 items passed
        fail gds/cells: 266977 cells differ between the GDS and the database
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.341 % (at most 1.5), 16.4 mV at u_lane2 (126.474, 57.076)

It was also the first top run to count the lanes at the power of their own
run, which layout runs 040 and 041 answered with a denser grid.

Top run 003 (``--record``, ten cores, 35 minutes, most of it DRC over 306
windows) ended in SIGNOFF PASS, 29 checks passed and none failed::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS irb_host: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane run 003
     - Top run 003
   * - Setup WNS, func, SS
     - +4.3 ps
     - +31.3 ps (``hdr3_data[97]`` into lane 3)
   * - Hold WNS, FF
     - +5.8 ps
     - +10.2 ps (``scan_in[44]`` into a synchronizer's scan input)
   * - Static drop, VDD
     - 0.70%
     - 0.84%, each lane at 31.8 mW
   * - Power on the workload, TT
     - 31.8 mW
     - 181.7 mW, lanes included
   * - Cells placed, cell area
     - 15,906, 2,674.1 um2
     - 27,777, 3,690.8 um2
   * - Coverage, lines and branches
     - 99.0%, 98.4%
     - 99.5%, 98.7%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 20 of 20

Top run 004
-----------

Layout run 047 pads the early lanes' clock pins in the routed repair
(``045_lane_clock_pads.rst``). Its whole run (``--record``, eight cores,
46 minutes of DRC) ended in SIGNOFF PASS, 29 checks passed and none failed,
and its figures replace those of run 003 in ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS irb_host: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 003
     - Top run 004
   * - Setup WNS, func, SS
     - +31.3 ps
     - +21.6 ps (a bank's response register into lane 1)
   * - Hold WNS, FF
     - +10.2 ps
     - +9.6 ps (``scan_in[44]`` into a synchronizer's scan input)
   * - Static drop, VDD and VSS
     - 0.84%, 0.76%
     - 0.84%, 0.76%
   * - Cells placed, cell area
     - 27,777, 3,690.8 um2
     - 27,434, 3,646.7 um2
   * - Power on the workload, TT
     - 181.7 mW
     - 181.4 mW

make signoff from a clean checkout
----------------------------------

``make signoff`` ran in a fresh clone of commit 9f76e24 with ``build/``
empty, four cores for sign-off and eight threads for the layout, from 03:41
to 05:57 UTC for revision A0: both levels to GDS (layout runs 048 and 055),
the lane's whole run, the top's whole run, which reads the lane's for its
level, both with ``--record``, and the project's own checks. Its lane DEF
equals that of scratch run 048 byte for byte.

::

  SIGNOFF PASS irb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  CHECK clock_skew PASS -63.6 ps (limit 94)
  CHECK clock_axi_balance FAIL 33.5 ps (limit -30 to 30)
  14 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane ``signoff_lane_004``
     - Top ``signoff_host_005``
   * - Setup WNS, func, SS
     - +9.4 ps (``hdr_data[160]`` into an input slot)
     - +10.1 ps (``hdr3_valid`` into lane 3)
   * - Hold WNS, FF
     - +4.8 ps (``hdr_data[54]``)
     - +9.6 ps (a response multiplexer's scan input)
   * - Static drop, VDD and VSS
     - 0.60%, 0.45%
     - 0.84%, 0.76%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Cells synthesized, placed
     - 9,775, 15,374
     - 11,549, 29,371
   * - Die area
     - 17,989.7 um2 (goal 17,990)
     - 149,046 um2 (goal 149,050)

The own checks on the same layouts: scan shift through every chain, the
four-state reset checks, flat timing (+7.2 ps), SLVT share (0%), spare area
(2.79% and 2.72%), idle ratio (9.73%), clock insertion (250.1 and 481.1 ps),
lane balance (+21.0 ps worst) and skew (58.7 and -63.6 ps at SS) pass. The
AXI balance fails (``048_closure.rst``).

The run went on to revision A1 with the ECO scripts of commit 0f6c84f, pulled
into the clone after the A0 runs had started, since the ECO of change a had
been made to meet timing on the new A0 top in the meantime.

Revision A1, every check but DRC
--------------------------------

The A1 layouts built in the working tree from the same A0 databases (their
DEF equal the clean run's) were run through every check but DRC and the
record, four cores each, one after the other: ``signoff_lane_a1_001``
(28 passed, SIGNOFF PARTIAL) and ``signoff_host_a1_001`` (28 passed, levels
failed, since the lane's run is partial). Frozen placement, base layers,
clock tree, pins, pin order and outline show no change, and cells added,
removed, moved and resized are 0 at both levels; 29 and 46 nets were
rerouted. Setup at SS and hold at FF are +8.5 and +3.9 ps at the lane and
+10.3 and +9.6 ps at the top, on the same paths as A0's. Neither run is a
sign-off of A1.

The ``make signoff`` run went on to the A1 lane's whole run with ``--record``
(``signoff_lane_a1_002``, the same A1 lane layout byte for byte)::

  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It was stopped at 06:25 UTC as the A1 top's whole run began, which would not
have ended within the session, so the A1 own checks of that run did not run
either; they ran in the working tree on the same layouts (spare count 8 and
9 gates, XOR clean at both levels, both levels proved equal to the patched
RTL).

make signoff at commit 736bdc7
------------------------------

``make signoff`` ran in a fresh clone of commit 736bdc7 with ``build/``
empty, four cores for sign-off and eight threads for the layout, from 07:26
to 11:30 UTC. It rebuilt both A0 levels to GDS (layout runs 048 and 058),
made the whole runs of the A0 lane and top, the A0 own checks, the two ECOs,
the whole runs of the A1 lane and top, all four with ``--record``, and the A1
own checks. The lane's recorded figures equal those of the run at 9f76e24.

::

  SIGNOFF PASS irb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  CHECK clock_axi_balance PASS -5.5 ps (limit -30 to 30)
  CHECK clock_skew PASS -62.3 ps (limit 94)
  15 passed, 0 failed
  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
  CHECK idle_ratio FAIL - % (limit 15): 0 result lines, exit 2: power windows: the workload run does not pass on the netlist
  14 passed, 1 failed
  CHECK spare_count_lane PASS 8 gates (limit 30)
  CHECK spare_count_host PASS 8 gates (limit 30)
  CHECK gds_xor_lane PASS 0 layers (limit 0)
  CHECK gds_xor_host PASS 0 layers (limit 0)

Both A1 netlists were proved equal to the patched RTL. The A1 idle ratio
check had run the workload with the A0 testbench and model, which expect a
flood where the A1 netlist traps a miss whose no-flood bit is set::

  sent     TRAP_MISS ipv6=0 dmac=02d23a6d8095 smac=05cdc649af53 ttl=67 csum=c00b l2vni=e3d4e0 egress=00000000
  expected FLOOD ipv6=0 dmac=02d23a6d8095 smac=05cdc649af53 ttl=66 csum=c10b l2vni=e3d4e0 egress=0e630000

Commit 32d9a93 gives the check the patched copy. The check alone was then
run again in the same clone on the same A1 layouts and passed at 9.71%
(standard cells 43.5 mW under load, 4.23 mW idle). ``make signoff`` was not
run again, so its own log still shows the failure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane A0 ``signoff_lane_005``
     - Top A0 ``signoff_host_006``
     - Lane A1 ``signoff_lane_a1_003``
     - Top A1 ``signoff_host_a1_002``
   * - Setup WNS, func, SS
     - +9.4 ps (``hdr_data[160]``)
     - +10.5 ps (``hdr3_data[164]`` into lane 3)
     - +8.5 ps (``hdr_data[160]``)
     - +9.8 ps (``hdr3_data[164]``)
   * - Hold WNS, FF
     - +4.8 ps (``hdr_data[54]``)
     - +3.2 ps (lane 2's response multiplexer, a scan input)
     - +3.9 ps (``hdr_data[54]``)
     - +3.2 ps (the same path)
   * - Static drop, VDD and VSS
     - 0.60%, 0.45%
     - 0.84%, 0.76%
     - 0.60%, 0.45%
     - 0.84%, 0.76%
   * - Cells placed
     - 15,374
     - 29,515
     - 15,374
     - 29,515
   * - Cells added, removed, moved, resized
     -
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted by the ECO
     -
     -
     - 29
     - 40
   * - Headers per cycle, latency
     - 3.279, 12 cycles
     - 3.279, 12 cycles
     - 3.279, 12 cycles
     - 3.279, 12 cycles
   * - Idle ratio (own check)
     - 9.72%
     -
     - 9.71%
     -

Release run of the A0 lane
--------------------------

After ``make signoff``, ``signoff run signoff/irb_lane.toml --release -j 4``
ran in the same clone at commit 32d9a93 and ended in 21 minutes with::

  SIGNOFF PASS irb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 20 figures with those recorded and passed. Under
``--release`` the lane's own bench does not count, and two control mutants
of the no-flood bit in ``irb_lane_way_compare.sv`` line 51 survive, 18 of 20
caught, against 70%. The release runs of the A0 top and of both A1 levels
were not made, since they would not have ended within the session.

make signoff at commit 66a6072
------------------------------

``make signoff`` ran in a fresh clone of commit 66a6072 with ``build/``
empty, ten cores for sign-off and eight threads for the layout, from 15:01
to 16:08 UTC. It rebuilt the layouts of runs 048 and 058 (the same figures as
at 736bdc7), made the four whole runs with ``--record`` (``signoff_lane_006``,
``signoff_host_007``, ``signoff_lane_a1_004``, ``signoff_host_a1_003``) and
every own check of both revisions, and ended with exit 0::

  SIGNOFF PASS irb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  15 passed, 0 failed
  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
  CHECK idle_ratio PASS 9.71 % (limit 15)
  15 passed, 0 failed
  CHECK spare_count_lane PASS 8 gates (limit 30)
  CHECK spare_count_host PASS 8 gates (limit 30)
  CHECK gds_xor_lane PASS 0 layers (limit 0)
  CHECK gds_xor_host PASS 0 layers (limit 0)

Both A1 netlists were proved equal to the patched RTL. The A1 idle ratio,
which had failed at 736bdc7, passed in the same run as the rest. The whole
runs took 5, 19, 5 and 21 minutes. Setup and hold are those of the run at
736bdc7: +9.4 and +4.8 ps (lane), +10.5 and +3.2 ps (top), +8.5 and +3.9 ps
(A1 lane), +9.8 and +3.2 ps (A1 top). The top's global route still ended
with 2 tracks over, and layout run 064 replaced run 058 afterwards, so this
run's layouts are not the ones released.

make signoff at commit 1c56183
------------------------------

``make signoff`` ran in a fresh clone of commit 1c56183 (14 um channels and
the lanes' M7 straps on the top's tracks) with ``build/`` empty, ten cores
for sign-off, from 16:08 to 17:18 UTC. It rebuilt the lane (run 048 again)
and the top (run 065, the same global route as scratch run 064, with no
overflow) and ended with exit 2::

  SIGNOFF PASS irb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  15 passed, 0 failed
  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL irb_host_a1 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record
    fail setup/func/SS: -0.031119 ns (at least 0), gen_bank[5].u_bank.u_request_mux.key[8]$_DFF_P_/QN to gen_bank[5].u_bank.u_compare.response_action[0]$_DFF_P_/D
  CHECK flat_timing FAIL -55.0 ps (limit 0)
  14 passed, 1 failed
  CHECK spare_count_host PASS 9 gates (limit 30)

The A0 top (``signoff_host_008``) passed with setup +10.5 ps and hold
+8.8 ps, and its own checks with skew 45.0 and -52.8 ps at SS. The A1 top
(``signoff_host_a1_004``) missed setup by 31.1 ps on change a at bank 5: in
run 065 that bank's response register stands 60 um north of its key
registers, the A0 path into it kept 45.7 ps, and the nearest spare AO22 of
the pair's group, at the mean of both banks' registers, lay 81 um from what
it joins (-57.2 ps on the ECO's estimate). The A1 own flat timing check
failed on the same path. Commit 2f37a4b gives each bank its own spare group
and keeps 80 ps in hand at the eight inputs in the layout flow (runs 066 and
067 in ``048_closure.rst``).

make signoff at commit 2f37a4b
------------------------------

``make signoff`` ran in a fresh clone of commit 2f37a4b with ``build/``
empty, ten cores for sign-off and eight threads for the layout, from 17:41 to
18:43 UTC, and ended with exit 0. It rebuilt the lane (run 048) and the top
(run 068, whose DEF is byte for byte that of scratch run 067), made the four
whole runs with ``--record`` (``signoff_lane_008``, ``signoff_host_009``,
``signoff_lane_a1_006``, ``signoff_host_a1_005``) and every own check of both
revisions::

  SIGNOFF PASS irb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  15 passed, 0 failed
  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
  15 passed, 0 failed
  CHECK spare_count_lane PASS 8 gates (limit 30)
  CHECK spare_count_host PASS 8 gates (limit 30)
  CHECK gds_xor_lane PASS 0 layers (limit 0)
  CHECK gds_xor_host PASS 0 layers (limit 0)

Both A1 netlists were proved equal to the patched RTL. The top's global
route ends with no overflow; the lane's keeps its one track.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane A0
     - Top A0
     - Lane A1
     - Top A1
   * - Setup WNS, func, SS
     - +9.4 ps
     - +10.2 ps
     - +8.5 ps
     - +10.2 ps
   * - Hold WNS, FF
     - +4.8 ps
     - +12.0 ps
     - +3.9 ps
     - +12.0 ps
   * - Cells placed
     - 15,374
     - 28,346
     - 15,374
     - 28,346
   * - Nets rerouted by the ECO, spare gates used
     -
     -
     - 29, 8 and one flop
     - 40, 8
   * - Headers per cycle, latency
     - 3.279, 12 cycles
     - 3.279, 12 cycles
     - 3.279, 12 cycles
     - 3.279, 12 cycles
   * - Idle ratio (own check)
     - 9.58%
     -
     - 9.58%
     -

Own clock tree check at SS (FF): lanes -6.5 to +2.6 ps (-0.9 to +7.5 ps)
from the top's registers, AXI -0.5 ps (-7.6 ps), skew 42.9 and -41.7 ps
(29.3 and -25.3 ps), insertion 251.6 ps in lane 3 and 450.6 ps for the block.
Flat timing +7.2 ps, spare area 2.79% and 2.78%.

Release runs at commit 2f37a4b
------------------------------

``signoff run --release -j 10`` ran on each configuration in the same clone
after ``make signoff``. The lane's ended at 18:48 UTC::

  SIGNOFF PASS irb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared 20 figures with those just recorded and passed.
The top's release run had begun when ``make handoff PNR_THREADS=4`` was
started beside it. The stage digests count the layout's thread count and
every variable given on make's command line, ``SIGNOFF_CORES`` included, so
that call rebuilt every stage of both levels under the running release,
and a picture target started then stopped in the middle of the top's
detailed route. The top's release run was stopped and not counted. The
layouts were then rebuilt in the same clone with the variables of
``make signoff`` (19:14 to 19:20 UTC); the top's DEF came out byte for byte
that of scratch run 067, and the release runs of the top and both A1 levels
ran on it, each comparing its figures with those that ``make signoff``
recorded.

The top's first release run (19:20 to 19:40 UTC) then failed its levels
check, since the lane's GDS had been written again after the lane's release
run, and with it its record check (53.6 mW with no lane counted, against
180.72 mW recorded)::

  FAIL  levels       fail irb_lane: no run of its own has judged this GDS
  SIGNOFF FAIL irb_host (not signed off): 28 passed; failed: levels, record

The lane's release was therefore made again on the rebuilt lane, and the
top's after it. The runs on the build of 19:20 UTC::

  SIGNOFF PASS irb_lane_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host_a1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS irb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record check compared its figures with those of ``make signoff`` and
passed (the top 21 of 21). The top's static drop in its release run is
0.82% on VDD and 0.81% on VSS with each lane at its own run's power, and the
block draws 180.7 mW. Commit 2f37a4b is release 1.0.

make signoff at commit 176cd85
------------------------------

``make signoff SIGNOFF_CORES=10 PNR_THREADS=8 SYNTH_THREADS=8`` ran in a
fresh clone of commit 176cd85 with ``build/`` empty, from 02:46 to 03:51 UTC,
and ended with exit 0. It rebuilt the lane as layout run 048 (DEF, LEF and
Liberty byte for byte as before) and the top as layout run 072, whose DEF
and global route are byte for byte those of run 071 (channels of 11.958 um,
``runs/069_channels.rst``). The lane's main bench is now its own, so its
power and drop come from that bench's workload of one header per cycle::

  SIGNOFF PASS irb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane A0
     - Top A0
     - Lane A1
     - Top A1
   * - Setup WNS, func, SS
     - +9.4 ps
     - +14.7 ps
     - +8.5 ps
     - +14.9 ps
   * - Hold WNS, FF
     - +4.8 ps
     - +9.0 ps
     - +3.9 ps
     - +9.0 ps
   * - Static drop, VDD and VSS
     - 0.87%, 0.55%
     - 1.02%, 1.05%
     - 0.87%, 0.55%
     - 1.02%, 1.05%
   * - Power under load (TT)
     - 33.5 mW
     - 187.5 mW
     - 33.5 mW
     - 187.6 mW
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Nets rerouted by the ECO, spare gates used
     -
     -
     - 29, 8 and one flop
     - 40, 8
   * - Headers per cycle, latency
     - 1.000 (one lane), 12 cycles
     - 3.279, 12 cycles
     - 1.000 (one lane), 12 cycles
     - 3.279, 12 cycles

The own checks passed 15 of 15 at both revisions: lanes -6.0 to +0.1 ps
(-3.8 to -0.2 ps at FF) from the top's registers, AXI +0.8 ps (-3.7 ps),
skew 42.9 and -43.1 ps at SS, insertion 249.9 ps in lane 2 and 458.1 ps for
the block, flat timing +7.2 ps, idle ratio 9.77%, spare area 2.79% and
2.68%. The A1 spare count read 8 gates at the top (change a) and 8 gates and
one flop in the lane (change b), the XOR through V0 0 layers at both levels,
and both A1 netlists were proved equivalent to the patched RTL. The ECO
script's estimates for change a were at least +42.6 ps of setup and +46.2 ps
of hold over the eight banks, and the A1 top's read of ``cfg_status[3]``
kept +236.5 ps at SS.

The lane's drop rose from 0.60% to 0.87% and the top's from 0.82% to 1.05%,
because the lane bench drives every lane at one header per cycle, where the
top's workload gives each lane about 0.82.

``make handoff PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_CORES=10`` then ran in
the same build, from 03:54 to 03:55 UTC. It rebuilt no layout stage: the
only stamp written was that of the top's views, which ``make signoff`` does
not build, and it wrote the views of both tops and both hand-off folders,
whose eight SDC files passed their check::

  CHECK sdc_alone_A0_irb_host_func PASS 0 faults (limit 0) (1 s)
  CHECK sdc_alone_A1_irb_host_func PASS 0 faults (limit 0) (1 s)

The routed GDS files of both revisions kept the times that ``make signoff``
gave them.

Release runs at commit 176cd85
------------------------------

``make release SIGNOFF_CORES=10`` ran ``signoff run --release`` on each
configuration in the same clone after ``make signoff`` and ``make handoff``,
from 03:55 to 04:44 UTC, and ended with exit 0::

  SIGNOFF PASS irb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS irb_lane_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host_a1: 31 passed; not applicable: antenna, rebuilt, faults

Each record check compared its figures with those of ``make signoff`` and
passed (20 of 20 at the lanes, 21 of 21 at the tops). With the lane's own
bench as its main bench, the lane's release run counts 30 of 30 mutants and
20 of 20 in control logic, where release 1.0 counted 18 of 20. Commit
176cd85 is release 1.1. It replaces release 1.0, whose channels of
13.974 um broke the outline's limit of 12 um.

make signoff at commit 3044eff
------------------------------

``make signoff SIGNOFF_CORES=10 PNR_THREADS=8`` ran in a fresh clone of
commit 3044eff with ``build/`` empty and an empty ``HOME``, from 07:06 to
08:38 UTC, and ended with exit 0. It built release 1.1 (A0 and A1 at both
levels) and then the 1.2 GHz grade at both levels, with a whole sign-off run
of each level and the own checks of each revision and of the grade::

  SIGNOFF PASS irb_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The locked files were copied beside the clone only after the A0 runs had
started, so their lock check had nothing to compare and stood as not
applicable; it passed in the four later runs. The own checks passed 15 of 15
for A0, for A1 (with the spare count, 8 gates at each level, the XOR through
V0, 0 layers at each level, and both A1 netlists equivalent) and for the
grade. The runs are ``signoff_lane_010``, ``signoff_host_011``,
``signoff_lane_a1_008``, ``signoff_host_a1_007``, ``signoff_lane_1200_001``
and ``signoff_host_1200_001``, recorded in ``runs/signoff.csv``.

Release 1.1 came out as at commit 176cd85. The DEF, routed netlist and SPEF
of each level of A0, and the DEF and netlist of each A1 level, are byte for
byte those of the build of commit 176cd85 in a fresh clone; the GDS files
differ only in the dates of their library and structure records, and their
digests without those dates (``make digests``) are equal, as KLayout's
``strmcmp`` also finds::

  5d21466b6b0b3e17  irb_lane 6_final.def   (176cd85 and 3044eff)
  941de767dcb1abf9  irb_lane 6_final.gds   without dates
  7893812d65806a0b  irb_host 6_final.def
  cb9d745b3344ca4d  irb_host 6_final.gds   without dates

The A0 and A1 figures equal those of the run at 176cd85: setup +9.4 and
+14.7 ps at SS, hold +4.8 and +9.0 ps at FF (A1 +8.5 / +14.9 and
+3.9 / +9.0 ps), drop 0.87% and 1.05%, own checks with skew 43.1 ps, lanes
-6.0 ps, AXI -3.7 ps, flat timing +7.2 ps and idle ratio 9.77%.

The grade's figures, ps at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``irb_lane_1200``
     - ``irb_host_1200``
   * - Setup, ``func`` and ``shift``
     - +7.5, +6192.1
     - +17.9, +6345.5
   * - Hold, ``func`` and ``shift``
     - +8.7, +5.5
     - +8.2, +8.2
   * - Port registers from the mean, clock skew, latency
     - 18.1, 33.7, 240.6
     - 8.7, 27.2, 521.7
   * - Drop, VDD and VSS
     - 1.05%, 0.47% (limit 1.15%)
     - 1.16%, 1.19% (limit 1.35%)
   * - Power on the workload
     - 37.7 mW
     - 213.0 mW
   * - Cells placed and synthesized, utilization
     - 15,035 and 9,342, 56.0%
     - 31,731 and 11,369, 66.1%
   * - Die area
     - 17,978.6 um2
     - 149,045.6 um2

The grade's own checks: flat timing +8.3 ps, insertion 239.8 ps (lane) and
500.9 ps (block), lanes -29.3 ps and AXI -9.1 ps against the top's
registers, skew 57.2 ps against 83 ps, SLVT 9.03% and 20.97%, spares 2.82%
and 2.60%, idle ratio 9.58%, scan shift through every chain and no unknown
control output after reset.

Afterwards the clone was brought to commit 0bb16e2, whose only change to a
layout input is a comment in the grade lane's constraints. ``make`` rebuilt
the grade lane from synthesis and the top's final stage, and every DEF and
GDS digest of both grades came out as at 3044eff.

In a fresh clone of commit 0bb16e2 with an empty ``HOME``, ``bash .ci/run``
ended with 17 passed, 0 failed in 271 s, the grade's steps included.
``make handoff`` then wrote ``build/handoff/A0``, ``A1`` and ``1200`` in the
clone of ``make signoff`` without running a layout stage, and all twelve SDC
files passed their check.

Release runs at commit 0bb16e2
------------------------------

``make release SIGNOFF_CORES=10`` ran ``signoff run --release`` on each of the
six configurations in the clone of ``make signoff``, brought to commit
0bb16e2, after ``make handoff``, from 08:52 to 09:59 UTC, and ended with
exit 0::

  SIGNOFF PASS irb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS irb_lane_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host_a1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS irb_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record check compared its figures with those of ``make signoff`` and
passed (20 of 20 at the lanes, 21 of 21 at the tops), and every level
counted 30 of 30 mutants and 20 of 20 in control logic with its main bench.
Commit 0bb16e2 is release 1.2, which holds release 1.1 unchanged and the
1.2 GHz grade at SIGNOFF PASS at both levels.

make signoff with the two-way derivative
----------------------------------------

``make signoff`` ran in a fresh clone of commit 9bc378b with ``build/`` empty
and ``../shared`` beside it, from 13:55 to 17:28 UTC, beside other layout and
sign-off work on the same machine. Before the derivative's steps the clone was
brought to commit a36ce57, whose changes touch no layout input (the lane
budget report, the derivative's pending rows and its lane's extra bench). It
ended with exit 2, from the derivative's own checks::

  SIGNOFF PASS irb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN irb_lane_2way (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
  SIGNOFF OPEN irb_host_2way (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels

The own checks of A0, A1 and the grade passed 15 of 15 each, and those of
the derivative 15 of 16, with the lane budget report failing at -6.8 ps
(descriptors). Every figure of release 1.1 and of the grade came out as in the
run at 3044eff. In an earlier rebuild of commit 106f7b7 in another fresh
clone, ``make digests`` gave release 1.1's lane and top DEF and date-less GDS
digests (5d21466b, 941de767, 7893812d, cb9d745b) and the grade's (3726e8ee,
a120433a, 60e5e3bf, d1deef1e) as at release 1.2, and the A1 DEFs of both
levels were byte for byte those of release 1.2, after the flow's thread count
was pinned and the lane floorplan, lane grid and top tree scripts gained
their options.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``irb_lane_2way``
     - ``irb_host_2way``
   * - Setup, ``func`` and ``shift``
     - +2.0, +6074.3
     - +18.9, +6266.3
   * - Hold, ``func`` and ``shift``
     - +1.5, +1.5
     - +9.9, +9.9
   * - Drop, VDD and VSS
     - 0.445%, 0.402% (limit 1.1%)
     - 0.949%, 0.933% (limit 1.4%)
   * - Power on the workload
     - 24.95 mW
     - 153.1 mW
   * - Cells placed and synthesized, utilization
     - 15,442 and 9,101, 57.9%
     - 29,664 and 11,369, 59.4%
   * - Die area
     - 12,383.7 um2
     - 127,979.6 um2

The open items of both derivative levels are the ``multi_hit`` runs, which
come from A1's testbench patch (``eco/a1/tb.patch``, not a locked file) and
store keys in way 3 and pair 1, and the checks that need every run to pass
(``runs/102_multi_hit_two_ways.rst`` gives the fix). The top's
levels check is open because the lane's run is. The derivative's own checks:
flat timing +6.4 ps, insertion 234.8 ps (lane) and 424.9 ps (block), lanes
-6.4 to +3.8 ps and AXI -0.4 ps against the top's registers at SS, skew
48.3 ps, SLVT 5.34% and 8.77%, spares 2.73% and 2.71%, idle ratio 9.39%,
scan shift through every chain and no unknown control output after reset.

With the ``multi_hit`` runs left out of a scratch copy of each derivative
configuration (not committed), ``signoff run --only coverage,mutants`` gave
100% lines and branches with 30 of 30 and 20 of 20 mutants at the lane, and
100% lines, 99.6% branches, 30 of 30 and 20 of 20 at the top. These are not
sign-off figures.

``signoff run --release`` was not run in this session: the derivative's open
items make its release fail, and release 1.1 and the grade, whose layouts and
figures are unchanged, keep their release runs at 0bb16e2.

``make handoff`` then ran in the same clone, at commit a36ce57, in 2 min 16 s
without running a layout stage, and wrote ``build/handoff/A0``, ``A1``,
``1200`` and ``2way``; all sixteen SDC files passed their check.

make signoff at commit 72bdd61
------------------------------

``make signoff SIGNOFF_CORES=10 PNR_THREADS=8`` ran in a fresh clone of
commit 72bdd61 with ``build/`` empty, an empty ``HOME`` and ``../shared``
beside it, from 18:49 to 21:10 UTC (the first seven minutes beside CI), and
ended with exit 2, from the derivative's lane budget report alone::

  SIGNOFF PASS irb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_2way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_2way: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  CHECK lane_budgets FAIL worst margin -6.8 ps (desc)

The own checks passed 15 of 15 for A0, A1 (with the spare counts, the XOR
through V0 and both equivalences) and the grade, and 15 of 16 for the
derivative, whose lane budget report is listed open. The record check
compared nothing new, since every figure came out as before, and
``runs/signoff.csv`` was not changed. ``make digests`` gave release 1.1's lane
and top DEF and date-less GDS digests 5d21466b, 941de767, 7893812d and
cb9d745b and the grade's 3726e8ee, a120433a, 60e5e3bf and d1deef1e, as at
release 1.2. The A1 DEFs and the derivative's DEFs were byte for byte those
of the clone of a36ce57 (layout runs 095 and 096 for the derivative).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``irb_lane_2way``
     - ``irb_host_2way``
   * - Setup at SS, ``func`` and ``shift``
     - +2.0, +6074.3 ps
     - +18.9, +6266.3 ps
   * - Hold at FF, ``func`` and ``shift``
     - +1.5, +1.5 ps
     - +9.9, +9.9 ps
   * - Drop, VDD and VSS
     - 0.445%, 0.402%
     - 0.949%, 0.933% (block 1.394%, 1.335%)
   * - Die area against its goal
     - 12,383.7 um2 (at most 12,390)
     - 127,979.6 um2 (at most 127,990)
   * - Bench, lines, branches
     - 14 of 14 items, 100%, 100%
     - 16 of 16 items, 100%, 99.6%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Netlist runs (gatesim)
     - 22 of 22 items
     - 24 of 24 items

``make handoff`` then ran in the same clone in 159 s without running a layout
stage, and wrote ``build/handoff/A0``, ``A1``, ``1200`` and ``2way``; all
sixteen SDC files passed their check.

Release runs at commit 72bdd61
------------------------------

``make release SIGNOFF_CORES=10`` ran ``signoff run --release`` on each of the
eight configurations in the clone of ``make signoff`` at commit 72bdd61,
after ``make handoff``, from 21:14 to 23:09 UTC, and ended with exit 0::

  SIGNOFF PASS irb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS irb_lane_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host_a1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS irb_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS irb_lane_2way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irb_host_2way: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record check compared its figures with ``runs/signoff.csv`` and passed
(20 of 20 at the lanes, 21 of 21 at the tops), and every level counted 30 of
30 mutants and 20 of 20 in control logic with its main bench. The commits
after 72bdd61 change documents and records only. The commit that records
these runs is release 1.3, which holds release 1.1 and the 1.2 GHz grade
unchanged and the two-way derivative at SIGNOFF PASS at both levels.

Runs of the AXI reset fix
-------------------------

The build in ``build/`` started empty at commit 9461ba3. Every base layout
was made again by the rules of ``make signoff``, and release 1.1's and the
grade's DEF and GDS digests came out as at release 1.2 (lane 5d21466b and
941de767, top 7893812d and cb9d745b; grade 3726e8ee, a120433a, 60e5e3bf and
d1deef1e). The A1 digests were c5441c5b, 894dfad1, 807e1733 and 2c95fb19 and
the derivative's 9a674836, c7b9a664, 001eb314 and 48d1b22a, in the same
order. The whole runs then ran one at a time with ``--record``::

  SIGNOFF PASS irb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_axi: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_2way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_2way_axi: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_a1_axi: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS irb_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_1200_axi: 30 passed; not applicable: antenna, rebuilt, faults, record

The lanes wrote the figures that ``runs/signoff.csv`` already held. A top
run took 30 to 50 minutes, most of it in DRC. ``signoff run --release`` on
``irb_host_2way_axi`` then passed with 31 checks and its record check 21 of
21. The unfixed tops, whose layouts and configurations are unchanged, were
not run again; their figures are those of the run at 72bdd61. The figures of
each fixed top are in ``runs/103_axi_reset_fix.rst``.

Release runs of the AXI reset fix
---------------------------------

The build of the section above was used again at commit 02f0765. Every
layout target of ``make signoff`` ran, and no DEF changed (base layouts as
above; fixed tops c2ce00c3 for A0, a532e967 for A1, 05e6c5f0 for the grade
and a9d45f14 for the derivative). The scripted steps of A1 and of the fix
ran again, since no stage digest holds them, and wrote their GDS again with
new record dates. The derivative's original top, whose bench had changed
with the workload of placed hosts (``derivative/tb.patch``), then ran whole
sign-off with ``--record``, and ``signoff run --release`` ran on the fixed
tops and that top, one at a time, ``-j 12``::

  SIGNOFF PASS irb_host_2way: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS irb_host_axi: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL irb_host_a1_axi (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS irb_host_1200_axi: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS irb_host_2way: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The A1 fixed top failed ``levels`` ("irb_lane: no run of its own has judged
this GDS"): A1's lane script had written the lane's GDS again (digest
94a3442b against 26320bdf in ``signoff_lane_a1_011``), and with the lane
unjudged its power was counted without the lanes, 53.67 mW against the
recorded 187.58 mW, which failed ``record``. The A1 lane then ran whole
sign-off again with ``--record`` on that GDS, which wrote the figures that
``runs/signoff.csv`` already held, and the A1 fixed top's release run was
made again::

  SIGNOFF PASS irb_lane_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irb_host_a1_axi: 31 passed; not applicable: antenna, rebuilt, faults

The derivative's fixed top's release run of the section above had judged
its GDS before the fix's script wrote it again (same DEF), so its release
run was made again on the GDS as written, at commit efdcc11 (``-j 13``)::

  SIGNOFF PASS irb_host_2way_axi: 31 passed; not applicable: antenna, rebuilt, faults

The derivative's original top now records 3.258 headers per cycle and
152.9 mW at full load (``signoff_host_2way_003``), as its fixed top does;
every other figure of its record is unchanged, and its own checks
(``make own-checks-2way``) gave 15 of 16 with the idle ratio at 9.60% and
the lane budget report at -6.8 ps, as before. In each passing release run
the record check compared the run's figures with ``runs/signoff.csv`` and
passed (21 of 21), and each top counted 30 of 30 mutants and 20 of 20 in
control logic. A release run of a top took 37 to 45 minutes.

The lanes, and the unfixed tops of A0, A1 and the grade, had no release run
again: their DEF digests, configurations, benches and sources are those of
their release runs at commit 72bdd61. The commit that records these runs
is release 1.4. It holds release 1.1, the grade and the derivative as
release 1.3 does, and each top with the AXI reset fix.
