Layout runs 048 to 064: closure of A0 for the metal-only respin
================================================================

Revision A1 may add, move or resize no cell, so its rerouted nets must close
on the margins that A0 leaves, and its incremental route starts from A0's
global route. Sign-off runs ``signoff_lane_003`` and ``signoff_host_004`` had
left the lane 4.3 ps of setup at SS, the own clock tree check 149.6 ps of
skew against 94 ps, and the top's global route two tracks over on two M7
edges. These runs took each at its cause. Lane run 048 and top run 055 are
the layouts that ``make signoff`` rebuilds; runs 049 to 054 were scratch
builds.

Lane margin (run 048)
---------------------

The lane's worst setup path was ``hdr_valid`` into an input slot's state
register (+4.3 ps). The routed top of run 047 kept 82.2 ps on the paths into
``hdr_valid`` and 84.3 ps on those into ``desc_ready``, so 30 ps more of
each budget moved to the lane (620 and 660 ps, *Constraints*). The next paths
were the header data inputs, about 10 ps, whose share ends in three hold
buffers, since the input's earliest arrival is 0. The lane's repair now aims
20 ps above setup (``SETUP_SLACK_MARGIN``).

.. list-table::
   :header-rows: 1

   * - Lane, sign-off timing only
     - Run 037
     - Run 048
     - Run 054 (no repair margin)
   * - Setup at SS
     - +4.3 ps (``hdr_valid``)
     - +9.4 ps (``hdr_data``)
     - -8.4 ps in the flow's timing (``hdr_data``)
   * - Hold at FF
     - +5.8 ps
     - +4.8 ps
     -
   * - Global route overflow
     - none
     - 1 track on 1 edge
     - none

Run 054 took the repair margin out again to see whether it caused the
lane's new overflow (one horizontal track at 103.2, 17.1 um, beside the
adjacency compare). It routed globally with none, but the header data inputs
then missed setup, so run 048 stands with its overflow listed.

Clock tree of the top (runs 049 to 051)
---------------------------------------

The tree builder balances the top's branches well: right after it the
registers behind each clock gate, the ungated registers on each leaf buffer
and each lane (its registers 258.9 ps behind its clock pin, a figure that the
lane's views now give) lay within 23 to 40 ps of each other at the flow's
estimate. The spread grew to 62 ps and more after the SRAM clock buffers were
hung on the tree and the tree stage's repair ran. Each SRAM buffer, with up to
84 um of wire, had been hung on the tree net that brought the SRAM nearest to
its aim, often a leaf net, whose registers it then delays.

Run 049 padded every early group towards the latest one after the repair.
One group ended 90 ps late and drew 297 pads and 4,445 hold buffers, and the
run was not routed further. Run 050 hung the SRAM buffers on inner tree nets
only and padded towards the group at the ninth decile, so that a late group
cannot delay all others; the groups then lay within 474 to 523 ps after the
repair. Run 051 kept both and ended within 504 to 528 ps.

.. list-table::
   :header-rows: 1

   * - Own clock tree check, SS
     - Run 047
     - Run 051
   * - Lanes' mean arrival against the top's
     - -16.5 to +6.2 ps
     - +15.4 to +22.3 ps
   * - AXI registers' mean arrival against the top's
     - -29.8 ps
     - +8.2 ps
   * - Skew between flops on timed paths, timer's report with OCV and
       uncertainty
     - 149.6 ps
     - 121.0 ps
   * - Skew between arrivals as the specification defines them
     - 96 to 101 ps (read from the pairs' arrivals)
     - 52.9 ps (setup), -58.5 ps (hold)

The check had taken the timer's skew report, which adds the 30 ps setup
uncertainty and the 5% OCV derates of both latencies to the difference of
the two arrivals. The specification defines an arrival as the mean of early
and late, and the slack already carries derates and uncertainty, so the check
now reads the report with both set aside. On run 047 the worst pairs'
arrivals still differed by 96 and 101 ps, so the tree balance, not the
definition, closes the target. No pad went in after routing on run 051: the
routed repair read the lanes 6 to 13 ps early and the AXI registers 9.6 ps
early, each under half a pad.

The top's tree stage inserted 6,340 hold buffers where run 047 had 2,667,
and the top has 32,300 cells where it had 27,434. The cause was not traced.
Sign-off timing passes (setup +10.3 ps at SS on ``desc2_ready`` into lane 2,
now 30 ps shorter, hold +10.7 ps at FF).

Global route of the top (runs 050 to 053)
-----------------------------------------

The two overflowing edges of run 047 lay at the bottom edge of lane 3, at
x = 325 um, where scan output buffers placed 66 um from their pin in the
5 um strip below the lane climbed over it on M7 through a gcell column that
an M7 strap fills.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route overflow
   * - 049
     - soft blockages over the strips beyond the south pins' span, and in a
       second trial beyond the channel mouth; cells were still placed there
     - 1 track, under lane 3 at 238.8 um and at 303.8 um
   * - 050
     - hard blockages over the strips but for the channel mouth
     - 2 tracks: the channel mouth, and the west edge of bank 5's SRAM
   * - 051
     - hard blockages over the strips beyond the pins' span (36 to 64% of
       the width), the taps under them removed
     - 1 track, under lane 3 at 249.7 um
   * - 052
     - run 051 with 0.10 in place of 0.15 as the global route's reserve on
       M2 to M5
     - 1 track, the same edge; not kept
   * - 053
     - run 051 with nets weighed by their slack in ``func`` with the scan
       pins at 0
     - 2 tracks, the same edge and the channel mouth; not kept

Run 050 showed that the nets of the south pins that climb over the lanes
relieve the channel, whose mouth overflows when they all pass through it. The
one edge left in run 051 carries a scan input's buffer under lane 3 up to the
chain's first register straight above it, through a strap column. Detailed
routing resolves it with no violation. It stays listed, with its figure, in
``signoff/pending`` (``global_route_overflow``).

Margins left for A1
-------------------

The A1 changes touch the bank compare's action bit 0 at the top and the
status flag at the lane. On the candidate layouts (flow extraction, test pins
at 0) their new paths keep at SS and FF:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - ``response_action[0]``, worst bank, A0 (run 047)
     - 75.6 ps
     - 127.7 ps
   * - Lane flag flop, A1
     - 452.8 ps
     - 58.9 ps
   * - Lane ``cfg_status[3]`` port, A1
     - 232.9 ps
     - 63.2 ps

The level-wide margins that A1 must keep are the A0 sign-off figures of the
``make signoff`` run, given in ``signoff_runs.rst``.

SRAM clocks and the rebuilt top (run 055)
-----------------------------------------

With inner nets alone on offer, run 051 had hung the SRAMs of banks 3 and 6
on the ``axi_clk`` tree and that of bank 7 behind a clock gate of the AXI
slave. The trace of the hand-off netlist and the A1 top's equivalence found
it; sign-off's equiv check on run 051 failed on the three clock pins. The
SRAM buffers now take only free-running nets of their own clock. A first
rebuild then made two bank compare gates and lane 1's clock pin 60 ps late,
since each buffer stood beside its SRAM and its wire of up to 84 um hung on
the tree net. Each buffer now stands beside the driver of its net and drives
the long wire itself. Run 055 is that layout, built by ``make signoff`` from a
clean checkout; the lane is run 048 byte for byte.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 051
     - Run 055
   * - Register groups after the tree stage's repair
     - 504 to 528 ps
     - 505 to 527 ps
   * - SRAM clock arrival at the tree stage
     - 411 to 446 ps, three on the wrong clock
     - 478 to 503 ps, all on ``core_clk``
   * - Setup at SS, hold at FF (sign-off)
     - +10.3 ps, +10.7 ps
     - +10.1 ps, +9.6 ps
   * - Own clock tree check: skew at SS, lanes, AXI
     - 52.9 ps, +15.4 to +22.3 ps, +8.2 ps
     - 58.7 ps, +16.1 to +21.0 ps, +33.5 ps
   * - Global route overflow
     - 1 track on 1 edge
     - 4 tracks on 3 edges
   * - Cells placed
     - 32,300
     - 29,371

The AXI registers now end 33.5 ps behind the core registers at SS, against
30 ps: at the tree stage the trunk's seventh pad left them 18.5 ps ahead,
just over half a pad, so an eighth went in and left them 14.7 ps behind, and
the routed wires added 19 ps. The repair after routing pads only an early
trunk. This stays listed in ``signoff/pending``. The global route of run 055
overflows at the channel mouth between lanes 2 and 3 (2 tracks) and on two
M7 strap columns at the south edge of lane 3, and is listed too.

AXI trunk cells chosen on the timer (run 056)
---------------------------------------------

A whole BUFx4 pad moves the AXI registers by about 33 ps, so the trunk's
balance at the tree stage could only land within half a pad of the core
registers, and the routed wires then moved it further. The tree stage now
adds a pad at the ``axi_clk`` port while the AXI registers are ahead, and
then chooses each pad's cell from BUFx4, BUFx4f, BUFx5, BUFx6f and BUFx8 in
RVT and LVT, one swap at a time, none weaker than BUFx4
(``flow/scripts/clock_pads.tcl``). The repair after routing measures the
routed lead on extracted wires, pads the trunk while the AXI registers are
ahead and chooses the cells again, either way, in an incremental route of its
own before detailed routing.

Run 056 was a scratch build of the top from the inputs of run 055 (the lane
byte for byte the same). Lead is the core registers' mean arrival minus the
AXI registers', at SS.

.. list-table::
   :header-rows: 1

   * - Top, SS
     - Run 055
     - Run 056
   * - Lead after the tree stage
     - -14.7 ps (eight BUFx4 pads)
     - -0.2 ps (one pad an LVT BUFx6f)
   * - Lead on routed wires, before and after the repair
     - not measured, since the repair padded only an early trunk
     - -16.7 ps, then -0.1 ps after one cell change (-0.2 ps after
       detailed routing)
   * - Own clock tree check, AXI balance at SS and FF
     - +33.5 ps (missed), +9.9 ps
     - -0.0 ps, -5.5 ps
   * - Own clock tree check, worst lane and skew at SS
     - +21.0 ps, -63.6 ps
     - +22.9 ps, -62.3 ps
   * - Sign-off setup at SS and hold at FF (slack and electrical only)
     - +10.1 ps, +9.6 ps
     - +10.5 ps, +3.2 ps
   * - Flat timing
     - +7.2 ps
     - +7.2 ps

Detailed routing ended with no violation. The AXI balance check now passes,
and the next ``make signoff`` rebuilds the top this way.

Global route of the top, sixth trial (run 057)
----------------------------------------------

Run 057 routed the tree-stage database of run 055 globally with 100
congestion iterations in place of the default. It ended with the same 4
tracks over on 3 edges, so the router stalls there rather than runs out of
iterations. The congestion report names the cause of each edge:

- the channel mouth between lanes 2 and 3 (213.8, 107.2 um) has 13 M7 tracks
  and 15 nets that want them
- at (249.7, 4.6) and (293.0, 4.6) um, two M7 gcells at the south edge of
  lane 3 have no free track, since a strap fills each, and one net crosses
  each, from a repair buffer in the 5 um south strip to a scan input of
  lane 3's queue on its north edge

The south strip holds about 230 repair buffers (setup, slew and hold) with the
port buffers, reset synchronizers and AXI trunk pads. Keeping the repair out
of the strip without moving the port buffers was not tried. The overflow
stays listed after six trials, and detailed routing resolves it with no
violation.

The top of make signoff (run 058)
---------------------------------

Run 058 is the top that ``make signoff`` built in a fresh clone of commit
736bdc7, with the AXI trunk of run 056. The lane is run 048 again, with the
same recorded figures. The repair after routing logged::

  axi_clk: registers -16.7 ps ahead of the top's core_clk registers, 0 routed pad buffers
  clock pads: axi_pad24550 to BUFx6f_ASAP7_75t_L, lead -0.1 ps
  axi_clk: registers -0.2 ps ahead once routed

.. list-table::
   :header-rows: 1

   * - Top
     - Run 055
     - Run 058
   * - Own clock tree check: AXI balance at SS and FF
     - +33.5 ps (missed), +9.9 ps
     - -0.0 ps, -5.5 ps
   * - Own clock tree check: lanes at SS, skew at SS (setup, hold)
     - +16.1 to +21.0 ps, 58.7 and -63.6 ps
     - +16.7 to +22.9 ps, 55.1 and -62.3 ps
   * - Block insertion delay at SS
     - 481.1 ps
     - 483.4 ps
   * - Setup at SS, hold at FF (sign-off)
     - +10.1 ps, +9.6 ps
     - +10.5 ps, +3.2 ps
   * - Global route overflow
     - 4 tracks on 3 edges
     - 2 tracks on 2 edges
   * - Cells placed
     - 29,371
     - 29,515

The global route of run 058 leaves one track over at the channel mouth
(213.8, 107.2 um, 14 nets on 13 tracks) and one on the M7 strap column at
(249.7, 4.6 um), where ``net8989`` climbs from its repair buffer in the south
strip to a scan input of lane 3's queue. The other strap column of run 055
is clear. Detailed routing ends with no violation. The top's worst hold path
at FF is now a scan input in lane 2's response multiplexer.

Global route of the top, seventh trial (runs 059 to 064)
--------------------------------------------------------

Runs 059 to 064 were scratch builds of the top from the inputs of run 058
(the lane byte for byte the same), judged at global route. They started from
the wires that cross the channel mouth between lanes 2 and 3, counted from
run 058's route guides over the 21 gcell columns of the channel at the
lanes' band edge (y = 107.73 um):

- 557 nets cross that row inside the channel: 198 header wires of lane 3,
  179 descriptor wires of lane 2, about 95 AXI wires, about 70 scan wires
  (among them the scan inputs and outputs of lanes 0 and 1, which reach the
  band through this channel), the clock and reset nets, and about 25 band
  nets
- each interior column carries 12 or 13 wires on M3, 8 to 10 on M5 and 7 or
  8 on M7, which is all that it offers after the router's reserve; the
  corner column, half over lane 2, offers 13 in all, and that is where the
  overflow lands
- the plan counted only the 384 turning wires (*Specification*, section
  *Channels*); the AXI slave sits at the mouth and both clocks enter at the
  channel's foot, so the router brings the wires from the south edge up the
  channel rather than over the lanes on M7
- the other edge, at (249.7, 4.6) um, lies in the gcell row that straddles
  lane 3's south edge. The top's M7 straps in the edge strip stood 0.72 um
  east of the lane's (lane 2's: 0.98 um), so a column free over the lane was
  closed in that row by a top strap that stops at the lane's edge, and
  ``net8989`` climbs there

.. list-table::
   :header-rows: 1

   * - Run
     - Change from run 058
     - Global route overflow
   * - 059
     - nets from the south strip to the band kept to M6 and M7 (194 nets)
     - 1 track: the strap column at (249.7, 4.6) um; the mouth clear
   * - 060
     - run 059, and the lanes' M7 straps on the tracks of the top's
     - 2 tracks at the channel mouth; the strap column clear
   * - 061
     - run 060, and the 384 turning wires kept to M2 to M5
     - 4 tracks: 2 at the mouth and 1 on each of two M6 edges beside
       bank 4
   * - 062
     - run 061, and no M7 in the channel at global route
     - 102 tracks on 98 edges in the channel: M3 and M5 alone can't hold
       the turning wires
   * - 063
     - run 060, and the AXI pins spread under lane 2 from 159 to 207 um
       (they had packed at 205 to 211 um)
     - 4 tracks: 1 at the mouth and 3 on M6 edges beside bank 5; the AXI
       wires still took the channel
   * - 064
     - channels of 14 um, and the lanes' M7 straps on the tracks of the
       top's; no layer rule for any net
     - none

Run 064 was taken to GDS and checked in its scratch build:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 058
     - Run 064
   * - Global route overflow
     - 2 tracks on 2 edges
     - none
   * - Detailed route
     - no violation
     - no violation
   * - Sign-off setup at SS, hold at FF (slack, electrical and clocks alone)
     - +10.5 ps, +3.2 ps
     - +10.5 ps, +8.8 ps
   * - Own clock tree check: lanes, AXI balance, skew at SS
     - +22.9 ps, -5.5 ps (FF), -62.3 ps
     - +11.0 ps, -10.5 ps, -52.8 ps
   * - Block insertion delay at SS
     - 483.4 ps
     - 456.4 ps
   * - Flat timing, idle ratio, spare area
     - +7.2 ps, 9.72%, 2.71%
     - +7.2 ps, 9.58%, 2.65%

The lanes move 1 um towards the die's west and east edges, whose strips
beside them are now about 38 um wide. The floorplan check's channel target
went from 11 to 12 um to 13 to 14 um; it fails on run 058's layout
(channels of 11.96 um). The lane's own global route, one track over on one
M6 edge at (103.2, 17.1) um, is unchanged: that gcell row straddles the
lower edge of the way-2 adjacency SRAM, which stands flush with the core's
north edge and blocks M1 to M4 over a third of the row, and it appeared with
the lane's setup repair margin (run 054). It stays listed.

Margin for change a on the new top (runs 065 to 067)
-----------------------------------------------------

Run 065 is the top that ``make signoff`` built at commit 1c56183, the same
as run 064. Its A1 top missed setup by 31.1 ps at bank 5 (*signoff runs*).
The ECO script reports each bank's A0 slack into ``response_action[0]`` and
the estimate of its best spare build, on the routed layout, worst of SS and
FF:

.. list-table::
   :header-rows: 1

   * - Bank 5, setup
     - Run 058
     - Run 065
     - Run 066
     - Run 067
   * - A0 slack into ``response_action[0]``
     - 103.9 ps
     - 45.7 ps
     - 16.3 ps
     - 93.3 ps
   * - Best spare build, on estimates
     - +14.7 ps
     - -57.2 ps
     - -29.5 ps
     - +44.0 ps
   * - Its spare AO22 from what it joins
     - 56.4 um
     - 81.3 um
     - from the bank's own group
     - from the bank's own group

The gate and its detour cost 45 to 90 ps at the eight banks. Run 066 (scratch)
put a spare group beside each bank, at the mean of that bank's compare and
response registers, with half the area and four flops each; the spare was
nearer, but the A0 path of that placement kept only 16.3 ps. Run 067 added,
in the layout flow's sessions alone, a bound of 863 ps (80 ps in hand) on
the eight ``response_action[0]`` inputs from the tree stage on
(``flow/scripts/a1_tap_margin.tcl``). Sign-off and the hand-off views read
``constraints/irb_host_func.sdc``, which has no such bound. In its scratch
build:

- global route: no overflow; detailed route: no violation
- A0 sign-off of slack, electrical and clocks alone: setup +10.2 ps at SS,
  hold +12.0 ps at FF
- A1 top, slack and electrical alone: setup +10.2 ps, hold +12.0 ps; every
  bank's build +44.0 ps or more on the ECO's estimate; 8 spare gates
- own checks 15 of 15 at both revisions: lanes within 7.5 ps and AXI
  -7.6 ps of the top's registers, skew 42.9 ps, block insertion 450.6 ps,
  idle ratio 9.58%, spare area 2.78%; A1 spare count, XOR and equivalence
  pass

The layout picture and congestion map in ``doc/images`` were drawn from the
scratch build of run 067, whose DEF is byte for byte that of run 068
(``make picture-host congestion-host``). The map counts each gcell's wires
over its tracks on all layers, without the router's reserve, and shows the
fullest gcell, in the band between bank pairs, at 114% and 324 gcells over
100%; the global route itself ends with no edge over its capacity.
