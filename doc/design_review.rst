Design review
=============

The architecture was reviewed against the requirements before design work
started. Concrete cases were worked through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Each row below is a
fault shown by a failing case, with the fix now in the *Specification* and
the test or run that covers it. The last four rows come from a second reading
of the architecture.

Testbench runs are selected by ``+test=NAME``. Results are those of the
testbench on Verilator at commit f122484 (seeds 1 to 8), ``make model`` at
commit ab987b9 and the layout runs of ``runs/runs.csv``. A cover that has not
been run is marked so.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - With eight pending entries, an entry is held from edge 4 until its
       descriptor leaves, eight cycles at 11-cycle latency, so nothing is
       spare. Every spare latency cycle spent in closure needs one more entry,
       and at the 14-cycle bound a lane falls below one header per cycle.
     - high
     - Twelve pending entries.
     - ``workload`` run, ``headers_per_cycle`` at least 3.2. The timed model
       of ``make model`` at 14-cycle latency, at least 3.2. Passed: ``headers_per_cycle`` 3.279, timed model 3.229.
   * - Four credits on a four-cycle credit loop. One register on
       ``mreq_credit`` makes the loop five cycles and caps each lane at 0.8
       requests per cycle, with nothing left for conflicts or table writes.
     - high
     - Six credits and six queue entries per lane. The loop is given edge by
       edge in *Specification*, section *Request queues and credits*.
     - RTL assertion that credits held plus queue occupancy stay within 0 to
       6 on every lane. ``bank_conflict`` and ``workload`` runs. Passed in every run, with the assertions on.
   * - Host B was committed into entry 1 of a MAC-VRF bucket that also held
       host A. With no write mask, entry 0 was rewritten from stale staging,
       so host A missed from then on, and the table cannot be read back to
       find out.
     - high
     - A MAC-VRF commit replaces the whole 256-bit bucket, staged as eight
       words. Software keeps its own copy of every bucket.
     - ``table_writes`` run, two hosts in one bucket with one replaced, both
       looked up. Passed.
   * - ``desc_ready`` fell while the registered stall still held the previous
       cycle's value. One descriptor was overwritten by the next, and that one
       was delivered twice.
     - high
     - A two-entry skid buffer in front of ``desc_*``, filled from the
       pending buffer. Backpressure reaches the front of the lane only as no
       free pending entry.
     - ``backpressure`` run, random ``desc_ready`` on every lane, one
       descriptor per header in order. Passed.
   * - With one hash per table, uniform keys overflow a 4-way adjacency set
       long before 1,024 IPv4 hosts, and buckets of two overflow far below
       4,096 MAC-VRF entries.
     - high
     - One hash per adjacency way, an IPv6 pair on its even way's hash, so
       software can relocate entries to about 90% load. The MAC-VRF table
       keeps one probe per lookup, because a second would double bank
       traffic, and the specification states its usable load and its failure
       rate at full size.
     - Table model of ``make model``, load at first insert failure and
       failure rate at full size. ``adjacency_load`` run, about 90% loaded
       with relocation and every host found. Passed: the first IPv4 insert fails at 983 of 1,024, and 921 hosts were loaded and found.
   * - A header was accepted on the edge at which the lane's ``rst_n`` was
       already low, and was lost. After a short ``core_rst_n`` pulse the top
       left reset two edges before the lanes, a request queued in between
       returned one credit too many, and every later descriptor took the wrong
       pending entry or the lane hung.
     - high
     - Every control register of both levels resets from one stage of one
       reset pipeline, and ``hdr_ready`` is cleared from the stage one edge
       earlier. The edges are given in *Interface*, section *Resets*.
     - ``reset_core`` run, core reset alone in mid-traffic with a pulse
       shorter than one cycle, credits, queues and descriptors checked after
       it, and a header in the first cycle after release. Passed.
   * - Lane 2, held by ``desc_ready`` low, never made a bubble for a broadcast
       table write, so the AXI response and every later write hung. An AXI
       reset in that window left lane 2 with the old entry and the others
       with the new one.
     - high
     - Every lane captures the write into a one-entry write register on the
       same edge and writes it in the next cycle, holding one header. A write
       completes within two cycles whatever the backpressure.
     - ``reset_axi`` run, an adjacency write committed while one lane's
       ``desc_ready`` is held low, an AXI reset alone in mid-traffic, all four
       lanes agreeing on the host, and an access in the first cycle after
       release. Passed.
   * - The A1 sticky flag must be cleared lane by lane, but only broadcast
       writes reached the lanes. Clearing the flag of lane 0 needed new top
       logic, beyond a lane-only change, or also cleared the unread flag of
       lane 3.
     - high
     - In A0 ``cfg_*`` carries a per-lane status write strobe, status bits
       are write-one-to-clear and reserved bits ignore writes. The per-way hit
       vector is qualified by its stage valid, because the gated register
       holds stale hits while idle.
     - ``axi_regs`` run, a write of 1 to one lane's status leaving the other
       lanes unchanged and the reserved bit at 0. Passed.
   * - The path from a queue head to a far bank's arbiter and the grant back
       to the queue ran about 600 um in one 943 ps cycle and did not close at
       the slow corner. A register in that loop would halve throughput.
     - high
     - Replicated arbitration. Every queue site and every bank computes the
       same grants from the broadcast head bank ids and its own copies of the
       round-robin pointers, so the path runs one way, with no register in
       it.
     - RTL assertion that every copy of the grants agrees in every cycle.
       ``bank_conflict`` run. Placed and routed timing of the replicated
       arbitration path at the slow corner. The assertion and ``bank_conflict`` passed. Placed timing of the path at the slow corner is +9.5 ps (layout run 013), and the routed top meets setup at the slow corner in sign-off.
   * - About 1,440 horizontal nets cross the band's centre against about
       1,700 to 1,900 usable tracks, and 384 wires turn into each 10 um
       channel against about 480 usable vertical tracks.
     - medium
     - Channels of 12 um and a strip of about 10 um in the band kept free of
       cells. The die grows to about 423 x 325 um. Layout runs 064 to 068
       widened the channels to 14 um, beyond the outline's limit, because the
       mouth between lanes 2 and 3 also carried some 200 AXI and scan wires
       from the south edge. From layout run 069 the channels are 12 um again
       and those wires climb over the lanes (see *Channels of 12 um* below).
     - The top's global route with no overflow, and its congestion map
       committed. Passed: no overflow with a 123 um band (layout run 031). With the denser supply straps of layout runs 041 to 058 one or two tracks were over at the channel mouth and on an M7 strap column at lane 3's south edge. Layout runs 069 to 071 (channels of 11.958 um, AXI and scan ports off the channel's foot) end with no overflow at the top; map in ``doc/images/irb_host_congestion.png``.
   * - Idle power was budgeted by threshold voltage. Leakage is under 1% of
       full load, but the ungated top registers, the padded top trunk and the
       trunks above the lane clock gates could take the idle ratio past 15%.
     - medium
     - Top queue entries gated on write, and bank key and response registers
       on grant and valid. Idle power is budgeted by clock branch in
       *Specification*, section *Idle power*.
     - The idle-ratio script on the routed netlist with the ``workload``
       run's idle window. Passed: 9.24% on the routed layouts of runs 037 and 047.
   * - A lane table write during a stall wrote an SRAM whose read data still
       belonged to the stalled header, which then went on with the destroyed
       data.
     - high
     - The SRAM is read again at the held header's index after the write,
       before the header advances.
     - ``table_writes`` run, table writes during lookups and during long
       backpressure. Passed.
   * - An IPv6 adjacency entry written as two 128-bit commits let a lookup
       between them match the even word of one host and the odd word of
       another, and forward to a mixture of the two.
     - high
     - The pair is committed in one write cycle over the 256-bit lane write
       bus, so a lookup sees the whole old pair or the whole new one.
     - ``table_writes`` run, IPv6 pair replacement under traffic. Passed.
   * - Resets asserted asynchronously drove registers that reset
       synchronously. A reset edge inside a register's setup window, or a
       short pulse, could clear some registers and not others.
     - high
     - Both resets are sampled by plain two-flop synchronizers with no
       asynchronous clear, so assertion is synchronous too, and
       ``test_mode`` bypasses them. The minimum pulse is 4 cycles of the
       reset's clock, and a shorter pulse resets the whole domain or nothing.
     - ``reset_core`` run, including a pulse shorter than one cycle, and
       ``reset_axi`` run. Passed.
   * - Spending all three spare latency cycles on registers in closure left
       14 cycles with no table write, so a lane table write holding a header
       broke the 14-cycle bound.
     - high
     - At most two spare cycles go on registers, and the third is kept for
       the table-write hold. Latency is 11 cycles without conflicts and at
       most 12 with a table write.
     - ``latency`` run, conflict-free traffic with lane table writes running,
       ``latency_cycles`` at most 14. Passed: ``latency_cycles`` is 12.

Checked and found sound: macro sizes and pin edges, the count of 32 SRAMs,
the 1.3:1 outline, the 11-cycle latency, response order and the 8:1 response
multiplexers, the field widths of every table entry, request, response,
header and descriptor, the SRAM and port paths at the slow corner, scan chain
capacity, the IR split, the 2% of spare cells, the 943 ps between the aligned
clocks, and the A1 rewiring from M1 up.

Revision A1
-----------

The revision A1 provisions of the *Specification* and the A1 rows of
*Interface* were reviewed against the requirements in the same way. The
cases were worked on the routed A0 layouts of layout runs 037 (lane) and 047
(top), their netlists and the timing reports of their sign-off runs, and on
one timing run of the routed top in which the lane view's ``cfg_status[3]``
took the arcs of ``cfg_status[2]``. The A1 sign-off runs and the A1 directed
runs of the testbench named below have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - A repair swaps an RVT cell of A1 for its LVT twin. The two cells
       differ only on layer 98 (LVT), which the routed A0 GDS of both levels
       contains along with layer 88 (SDT). A comparison of the layers
       numbered up to V0's 18 passes, although a base mask has changed.
     - high
     - The specification lists every layer through V0 by name and GDS
       number, 88, 97, 98, 99 and 110 included, and A1 is compared with A0
       on all of them.
     - The XOR of A1 against A0 on the listed layers, and sign-off's frozen
       check of A1 with the base layers kept.
   * - ``cfg_status[3]`` switches in A1, and the lane's ECO drives it from a
       spare inverter. Every other port of both levels has a buffer, the
       spare mix holds none, and sign-off requires a buffer or pad at every
       port that switches, with no allowance for an exception.
     - high
     - The port is driven through a buffer that the ECO frees from A0 by
       rewiring, such as a hold buffer beside the pin whose path keeps its
       hold without it. The fix is in the lane's layout ECO, and the
       specification states the need.
     - A1 lane sign-off, its electrical check and the output timing of
       ``cfg_status[3]`` at SS and FF.
   * - The A0 lane view gives ``cfg_status[3]`` no arc, so the top's A0
       sign-off lists the read of bit 3 as a static crossing and the top's
       flow never timed that path. A1 configurations copied from A0, or an
       A1 top timed with the A0 lane views, would leave the one new path
       between the levels untimed, although *Interface* promises how a read
       samples a changing bit.
     - medium
     - The A1 top is timed with the A1 lane's views, and the A1 sign-off
       configurations drop the static crossing of bit 3 and the lane's
       allowance for a constant ``cfg_status[3]``. With the arcs of bit 2
       standing in, the path keeps 171.3 ps of setup at SS and 175.1 ps of
       hold at FF (estimate).
     - A1 top sign-off, timing at SS and FF and the crossings check.
       A1 directed run: status read while bit 3 changes.
   * - The specification placed the flag in the spare group beside the
       status registers, 66 to 100 um from every register that change b
       taps and 73 um from the ``cfg_status[3]`` pin, so that each new net
       ran that far from a drive of x1.
     - low
     - The flag and its gates come from the group beside the adjacency hit
       registers, whose eight spare flops stand at most 37 um from any tap
       and 21 um from the pin, on an ungated leaf.
     - A1 lane sign-off, timing of the new paths at SS and FF.
   * - The specification said that the response keeps its timing. The AO22
       of change a sits after the bank compare on bit 0, on path 2, whose
       least A0 setup slack at that input is 82.2 ps (bank 5).
     - low
     - The specification gives the added level, the least slack and the
       distance to each bank's spare AO22 (19 um at bank 5, at most 61 um).
     - A1 top sign-off, setup at SS on ``response_action`` of every bank.
       A1 directed run: MAC-VRF miss with the flag set and clear, and a hit
       with the flag set.
   * - An AXI reset comes after a clear of bit 3 reached the core domain,
       or while a header with two hits leaves the lookup. The bit changes,
       where *Interface* said that it keeps its value through an AXI reset.
     - low
     - *Interface* says that the reset does not change the bit, that headers
       go on setting it and that a clear that reached the core takes effect.
     - A1 directed run: AXI reset alone during a clear of bit 3, with
       headers that hit two ways.
   * - The lane's output budget for ``cfg_status`` (430 ps, leaving 483 ps in
       the lane) is derived with the 30 ps uncertainty of ``core_clk``, but
       the read ends at ``s_axi_rdata`` on ``axi_clk``, which carries 55 ps.
       A lane and a top that each meet their share exactly miss by 25 ps.
     - low
     - None. The 50 ps margin in the top's share covers the 25 ps, and the
       routed top reads bits 0 to 2 with 223.9 ps of setup slack at SS and
       bit 3 with about 171 ps (estimate above).
     - Top sign-off timing of the status read, passed for bits 0 to 2 in
       A0. A1 top sign-off for bit 3.

Checked and found sound for A1: change a needs one AO22 at each bank (the
data of ``response_action[1]`` is the miss in true polarity, and each pair
group holds 20 AO22), change b about eight gates of the mix, and both stay
within 30. Every tap register of the specification is in the routed
netlists, ``clear_bits[3]`` included. The spare flops of both levels hang on
ungated ``core_clk`` leaves. At SS the lane's spare flops and the registers
that change b taps are clocked within 26 ps of each other, and the new paths
of change b are about 40 um long at most. The lane's chains hold 405 to 421
flops (all 16 spare flops are on the chain of ``scan_in[6]``) and the top's
365 to 387, against 500, and A1 changes no chain. The lowest via of the
technology LEF is V1, so the rewiring stays above V0. The outcomes of bit 3
for a set and a clear in one cycle, a write of 0, a stalled header, an IPv6
pair, a table write, a core reset and a read, and those of the trap for a
hit with the flag set, a miss with it clear and the contents of a
``TRAP_MISS`` descriptor, follow from the A0 RTL and the A1 logic as given.

Channels of 12 um
-----------------

The floorplan of layout run 069 was reviewed against the requirements in the
same way: channels of 11.958 um between the lanes of a row, the configuration
registers and the AXI slave moved from the gap between the inner bank pairs
to the gap between the western pairs over lane 2, and the AXI and scan ports
in groups on the south edge below their destinations. The cases were worked
on the global route and routed layout of run 069, on its sign-off runs of
slack, electrical and clocks alone, on a timing run of its A1 top, and on
layout release 1.0 (run 068) for comparison.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - The AXI slave's read data registers move some 110 um west, so the
       status read from lanes 1 and 3 runs up to about 280 um. In A0 bits 0
       to 2 keep 26.9 ps of setup at SS (223.5 ps in release 1.0). Bit 3 has
       no arc in the A0 lane view, so A0 never times its wire, and the A1 top
       missed setup by 54 ps on lane 1's bit 3 (sign-off, run 069).
     - high
     - The top's layout flow bounds each lane's ``cfg_status[3]`` wire and
       the read multiplexer at 400 ps from the clock tree stage on
       (*Constraints*, section *Exceptions*).
     - A1 top sign-off, setup at SS on ``s_axi_rdata``. Passed in
       ``signoff_host_a1_006`` on layout run 072: bit 3 +236.5 ps, and the
       A1 top +14.9 ps in all.
   * - The gate of the configuration payload, now in the west gap, ends
       late at the tree stage and sets a late aim for the balance pads, so a
       whole pad goes on each lane pin. The routed lanes end 21.1 to 30.8 ps
       behind the top's registers at SS, and the own clock tree check fails
       (run 069, limit 30 ps).
     - high
     - Lanes count towards the aim but get no pad at the tree stage. The
       routed repair pads an early lane on extracted wires, as before.
     - Own clock tree check at SS and FF. Passed in layout run 072: lanes
       -6.0 ps at worst, skew 43.1 ps.
   * - Chain 49 runs on ``axi_clk`` with its flops in the west gap, but its
       ports stood in the east group, so both of its wires crossed the
       channel mouth, about 200 um each.
     - low
     - Each of the top's chains has its ports in the group on the side of
       its end flops (chains 40 to 44 and 49 west in runs 071 and 072). Chains whose
       end flops lie in the lane rows beside the channel still cross it.
     - ``make mouth-host``. In run 071 eight nets of chains 43, 44, 46 and
       47 and the scan enable cross the south mouth, against 93 scan nets in
       release 1.0.
   * - *Constraints* placed the configuration registers and the reset
       pipeline at the band's south centre, and did not list the layout
       flow's bound for change a.
     - low
     - Both corrected.
     - Reading of *Constraints*.

Checked and found sound: the south mouth's 407 nets (run 071) against about
637 vertical tracks of M3, M5 and M7 after the router's reserve and one M7
strap pair, the north mouth's 391 nets, the band's horizontal cuts at 100 to
280 um (within 16% of release 1.0 at every cut), the M7 columns over lane 2
(30 nets at most against about 57 tracks), the pin counts of every south
group against its span, the AXI ports' setup and hold, the table writes to
lanes 1 and 3 and to banks 4 to 7 from the west gap, ``rst_n`` to lane 1,
the shift paths, and the outline rules: headers west, descriptors east, AXI
south, lanes on M2 to M6, the top on M2 to M7, and no chain across a lane
boundary.

Speed grade at 1.2 GHz
----------------------

The plan of the 1.2 GHz grade was reviewed against the requirements in the
same way, on its budgets at 833 ps, with the reports of the release 1.1
layouts moved by the 110 ps between the periods. Nothing was run for the
review. The fixes below are those of the grade as built.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - The top's share of a header or descriptor crossing is fixed in
       picoseconds (380 or 420 ps outside, about 50 ps of port buffer, about
       208 ps for the 260 um crossing, 50 ps of margin), so the lane keeps
       113 ps on ``hdr_data`` and 73 ps on ``desc_data``. Lane slacks at
       833 ps would be about -101 ps (``hdr_data``), -98 ps (``hdr_valid``),
       -84 ps (``desc_ready``) and -54 ps (``desc_data``), and the descriptor
       path needs about 848 ps as built.
     - high
     - The lane's port budgets are derived again from the top's part of each
       crossing (640 ps on the headers, 570 ps on ``hdr_valid``, 610 ps on
       ``desc_ready``, 650 ps on the descriptors, *Constraints*, section
       *Speed grade at 1.2 GHz*). SLVT is allowed and used by the repair, the
       eight handshake nets of the crossings route on M6 and M7, and a
       balanced tree keeps the port registers near the mean arrival. No
       register moves across the lane boundary, because the locked lane
       testbench checks the lane's ports cycle by cycle.
     - Grade sign-off of both levels, slack at SS and FF on the port paths
       and the clocks check, and the lane testbench on the grade. Own clock
       tree check. Run record ``runs/073_grade_1200.rst``. In ``make
       signoff`` at 3044eff: setup +7.5 ps (lane) and +17.9 ps (top) at SS,
       port registers within 18.1 ps of the mean.
   * - ``hdr_data[54]`` meets hold at FF by 4.8 ps through two RVT hold
       buffers and would miss setup by about 58 ps at 833 ps.
       ``hdr_data[160]`` is four hold buffers (153 ps at SS) and nothing
       else. Faster cells only make hold worse.
     - high
     - The lane's header inputs count 60 ps of the top's path at FF in both
       modes (release 1.1: 0 ps), so the lane's repair puts no hold buffers
       where the top's path covers the hold. The input registers' clock is
       not moved earlier, because the input slots are clocked behind their
       gates, up to 36 ps after the mean arrival at FF, and an earlier gate
       would take that time from the enable setup of ``hdr_valid``. Where
       the top delivers less (about 27 ps on lanes 0 and 2), the lane's
       timing view carries the hold that it still needs, and the top holds
       it on that view.
     - Grade sign-off of both levels, hold at FF and setup at SS on the
       lane's inputs and the top's header paths, the top reading the lane by
       its fast view. In ``make signoff`` at 3044eff: hold +8.7 ps (lane)
       and +8.2 ps (top) in ``func``, +5.5 and +8.2 ps in ``shift``.
   * - The layout flow bounds lane ``cfg_status[3]`` to the AXI read data at
       400 ps, which left A1 about 65 ps at 943 ps. At 833 ps the same
       layout misses by about 45 ps, and a metal-only respin cannot resize.
     - medium
     - The bound is the period less 543 ps (290 ps at 833 ps, 400 ps at
       943 ps). The bound of change a already follows the period.
     - The tap-margin line of the grade's top layout flow, 290 ps at
       833 ps, and ``make slack-taps-1200`` on layout run 084: change a's
       inputs keep at least +128.6 ps of setup at SS and +88.0 ps of hold at
       FF, and the flag wires take 233 ps at worst, 57 ps inside the bound.
       No A1 of the grade is built, so the new paths themselves are not
       timed.
   * - The levers were ranked on RVT figures, but the failing paths are
       already LVT. SLVT gains about 37% over RVT but only about 17% over
       LVT (AND3x1 at SS, 38.0 to 31.4 ps). On ``hdr3_valid`` (-95 ps) SLVT
       on the top's four LVT buffers and the lane's LVT cone saves about
       64 ps, and the clock lever is capped by the 5% port-skew window
       (41.7 ps, 17.9 ps already used).
     - medium
     - The repair chooses SLVT by slack on the cells of failing paths, in
       both levels. The first placement run record gives the worst slack of
       each path class.
     - Run record ``runs/073_grade_1200.rst``, worst slack per path class.
       Grade sign-off of both levels, slack at SS and FF and the clocks
       check. Own clock tree and SLVT share checks (9.03% in the lane and
       20.97% in the top in ``make signoff`` at 3044eff).
   * - At 13.2% more switching power the lane's 0.87% becomes about 0.99%
       and the top's 1.05% about 1.19%. With a 1.2% and 1.3% split the top
       keeps 0.11%.
     - medium
     - The grade's locked split is 1.15% in the lane and 1.35% in the top,
       2.5% together.
     - Grade sign-off of both levels, the ir check: lane 1.05% (VDD) and
       top 1.19% (VSS) at worst in ``make signoff`` at 3044eff, 2.21% and
       1.66% per rail for the block by their sum.

The review held, on the moved figures, the stall path (+212 ps at 833 ps),
bank read to response (+56 ps) and adjacency read to hit (+19 ps), the AXI
paths at 1666 ps, the lane's other inputs, the skew of 42.9 ps against
83 ps, the lane balance within 6 ps, the SLVT share against the idle ratio,
and the spare cells, since a change of threshold flavour keeps the footprint.

First layouts of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the grade's first layouts existed, the budgets were worked through
them again by a reading with no part in the grade's layout. It took the
routed lane of layout run 078 and the routed top of run 081 (before the
repair on estimates from the extraction rules), timed them at SS and FF on
the flow's extraction, and traced the crossings and the header minimum.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - The descriptors of lanes 0 and 2 miss at the top by up to 85.8 ps
       (``u_lane0/desc_data[112]`` to ``desc0_data[112]``, 317 ps from the
       lane pin to the port against the 230 ps that the 650 ps budget
       leaves), and the headers of lanes 1 and 3 by up to 45.0 ps
       (``hdr3_data[159]``, 278 to 287 ps against 260 ps). The repeaters are
       RVT and LVT, mostly on M2 and M4.
     - high
     - The top's repair after the tree ran on placement estimates 40 to
       80 ps short of the extracted long wires. It now runs on estimates
       from the extraction rules and aims 40 ps above setup (layout run
       082), and it put SLVT repeaters on the crossings.
     - Layout run 084 meets every class routed, by at least 24.2 ps on the
       flow's extraction. Sign-off's timing checks of the grade's top
       (``runs/073_grade_1200.rst``).
   * - The top's part of the response crossbar reaches
       ``u_lane1/mrsp_egress[10]`` 623 ps after the lane's reference, against
       the lane's 460 ps budget, and ``u_lane3/cfg_wr_data[152]`` 527 ps
       against 420 ps. The lane budgets kept in picoseconds from release 1.1
       are not met by the top.
     - high
     - No change of budget. Each level's budgets steer its own repair. The
       top is timed through the lanes' timing views, which carry what each
       lane really needs at its pins, so a sum that does not fit fails the
       top's sign-off. The lanes meet their budgets with room (``mrsp`` in
       at +63.7 ps), which the top uses.
     - Sign-off's slack check of the grade's top. Listed as a weakness in
       the README, because no check holds the two levels' budgets to each
       other.
   * - On ``desc0_ready`` the top's part is 594.7 ps, 15 ps inside the 610 ps
       budget, and the lane meets by +0.1 ps, yet the top misses by 4.7 ps.
       The lane clock pin's early and late arrivals are 29.9 ps apart at SS
       in the top, a loss that the lane, timed from an ideal clock pin,
       never sees. Header pins also see 60 to 64 ps of slew against the
       BUFx2 drive that the lane is timed with.
     - medium
     - No budget change. The top's sign-off times the whole path through
       the lane's views with the real clock spread and slews, and its repair
       aims 40 ps above setup to cover such losses.
     - Sign-off's slack check of the grade's top (run 084: +17.9 ps at SS).
   * - The 60 ps header minimum is not delivered on lanes 0 and 2
       (``hdr2_valid`` gets one BUFx2, 27 ps after the lane's reference at
       FF). Hold there holds through hold buffers that the lane's repair
       still put on some inputs, and through the lane's fast view at the top
       (+15.9 ps on ``u_lane0/hdr_data[84]``). The flat timing check leaves
       port paths out of its verdict.
     - medium
     - The lane's constraints and the documents now say that the lane
       counts 60 ps, and that the top holds what the lane's view asks for.
       No check of its own is added, since the top's hold check on the
       lane's fast view judges the real requirement.
     - Sign-off's hold check of the grade's top at FF in both modes.
       Listed as a weakness in the README.
   * - In run 081, 30 hold buffers sit on top paths that miss setup, each
       with at least 117 ps of hold slack at FF (7 of them, 239 ps at SS,
       on ``u_config.mac_write_bank[2]`` to bank 0's ``addr_in[0]``).
     - medium
     - Run 084 meets setup on these paths with the buffers in place. The
       buffers cost area alone, and are left.
     - Sign-off's slack check of the grade's top.
   * - The report of path classes read the constraints before the wires, so
       the budgets' reference register was chosen without them, and the
       lane's ``desc_ready`` read -7.8 ps where it meets by +0.1 ps.
     - low
     - The report reads the wires first, and the run record says which of
       its figures came before the fix.
     - ``flow/scripts/path_classes.tcl`` on layout run 083.

The reading held the lane alone at SS (every port class met), the lane's
hold at FF, the top's hold at FF (+8.6 ps), the port registers of both
levels within 15 ps of their mean arrival, the lanes 4 to 12 ps ahead of the
top's registers at SS, the A1 flag wires within their 290 ps bound (220.8 ps
at worst), the change-a bound at 753 ps (+39.5 ps at worst), and the drop
split by arithmetic. It did not judge IR drop, setup in ``shift`` or an A1
of the grade, which is not built.

Derivative with two adjacency ways
----------------------------------

The derivative's plan (*Specification*, section *Derivative with two
adjacency ways*) was read against the requirements, the plan and the
specification, interface and constraints chapters of release 1.1 by one
reviewer who had no part in it, by reading and arithmetic with one small
placement model of the adjacency table. All five findings are medium.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - D1. The plan let the strips west and east of the lanes take the outer
       lanes' request queues, response multiplexers and the configuration
       registers. Lane 0's queue in the west strip makes the payload to bank
       7's address pins about 384 um, and lane 3's copy of the arbitration
       broadcast about 437 um against about 300 um, so the request crossbar
       path, about +24 ps at SS, misses by 43 to 85 ps.
     - medium
     - The option is struck. The queues, credit registers and response
       multiplexers stay in the band's edge rows beside each lane's pins and
       the configuration registers with the AXI slave, in release 1.1's
       fences, and the strips hold port buffers only.
     - On the first placed top (layout run 086) the strips hold 416 cells
       west (402 of them input port buffers) and 379 east (364 output port
       buffers), and the request crossbar class meets by +52.9 ps after the
       clock tree. Routed: +10.4 ps on the routed top of run 096 at SS on the flow's extraction (the table write data to bank 7), and sign-off's slack check of the top. Floorplan check of the top.
   * - D2. The crossings are about 250 um (the die width is set by its
       height, so the strips widen as the lanes narrow). Budgets derived at
       200 um leave the lane about 40 ps of the top's part, ``desc_data`` at
       680 ps against about 708 ps that the top needs.
     - medium
     - Every lane pin class was derived again from the top's part measured
       on the first routed derivative top (layout run 086), with budgets per
       port where a class spreads by more than about 50 ps
       (*Constraints*, section *Lane port budgets with two ways*). The lane
       budget report holds the two levels to each other, and is one of the
       derivative's own checks.
     - ``make lane-budgets-2way`` on the routed top: every class met but the descriptors (-6.8 ps), ``rst_n`` (-5.3 ps) and the configuration inputs (-0.8 ps), listed open after three attempts to hold the split (*Constraints*, section *Lane port budgets with two ways*).
       Sign-off's port paths of both levels and the flat timing check.
   * - D3. The plan's halved capacity figures were about 1.7 times (IPv4)
       and 6.5 times (IPv6) too high: with two ways the first IPv4 insert
       fails at about 287 hosts, and an IPv6 host has one candidate index,
       so the first fails after about 20 hosts.
     - medium
     - The capacity model fills two ways, the specification states the
       usable load from it, and the integration notes say that IPv6 has a
       single candidate index in this part.
     - ``make model``: IPv4 first failure at 280 of 512 (235 to 316), 16.0%
       not placed; IPv6 after 19 of 256 (8 to 34), 36.7% not placed. The
       top bench's ``adjacency_load`` run on the derivative placed 403 of 512
       words (78%) with 57 failed inserts.
   * - D4. The plan took the lane at 80% of release 1.1's cell area, where
       two ways save about 5%, so a 132 x 90 um lane would sit at 56%.
     - medium
     - The lane is sized by release 1.1's floorplan script from the
       derivative's first synthesis (8,959 cells against 9,781), with a
       strip of 4 um under its SRAMs: 137.322 x 90.180 um.
     - Floorplan check of the lane: 54.6% of the core at global placement, against 53% within 2 points, and 18 of 18 items passed.
   * - D5. Both grids are fed over their whole area, so the lane's logic,
       30% to 40% denser at 53%, would raise release 1.1's 0.87% lane drop to
       about 1.13% to 1.23%, past the 1.0% share.
     - medium
     - The split is 1.1% in the lane and 1.4% in the top, and the lane's M5
       straps over its logic stand at 4.608 um instead of 5.4 um. The first
       placed lane was run for static drop before routing (``make
       drop-placed-lane-2way``, 10% activity): 2.53% VDD and 1.84% VSS
       against 1.93% and 1.52% for release 1.1's placed lane, both peaking
       at a clock gate that drives its registers unbuffered.
     - Sign-off's ir check of both levels and the block sum:
       lane 0.445% (VDD) and 0.402% (VSS) against 1.1%, top 0.949% and 0.933% against 1.4%, block 1.394% and 1.335% against 2.5% (layout runs 095 and 096).

First placement of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the first placement of both levels existed, the outline, budgets and
drop were worked through again by a reading with no part in the layout. It
timed the placed and clock-tree tops of layout run 086 and the routed lane of
run 085 against release 1.1's at the same stages, and reran sign-off's drop
script on a copy of the lane with its grid changed.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - The lane's 1.03% drop (VDD 7.23 mV at ``clkbuf_leaf_0__04423_``,
       59.67, 4.05 um) is the top rail of the strip under the adjacency
       SRAMs, 23 um of it with no via to M5: the core grid's M5 straps stop
       at 3.533 um, short of the SRAM grid's halo. With the vias copied up
       the same run gives 0.51%. Release 1.1's 0.87% peak is the same fault
       under its way-3 SRAM.
     - medium
     - The derivative's lane grid sets no halo below its SRAMs
       (``LANE_SRAM_HALO``), so the core straps reach that rail. Release 1.1
       keeps its grid, which meets its limit.
     - Sign-off's ir check of the lane: 0.445% (3.11 mV) on layout run
       095, against 1.03% before.
   * - The header and descriptor budgets can move by less than the plan's
       13 ps, since lane 3's ``hdr_data`` kept 9.7 ps of its 690 ps budget
       after the clock tree.
     - low
     - The budgets were derived again on the routed top (D2 above), not by a
       fixed step.
     - As D2.
   * - The non-crossing lane budgets of release 1.1 (``mreq`` 260 ps,
       ``mrsp`` 460 ps, ``cfg`` 420 ps) are far below the top's part (300 to
       385, 559 to 630, 594 to 655 ps), and with a minimum input delay of 0
       the lane puts up to 237 ps of hold buffers on ``cfg_wr_data``.
     - medium
     - The budgets were derived again (D2). The minimum input delays stay
       at 0: at FF the top delivers ``hdr_data`` to lane 0's pins 1.6 ps
       after the lane's reference, so no minimum can be claimed on the
       headers, and the hold buffers on the other inputs cost area alone.
     - Sign-off's hold check of both levels at FF.
   * - The lane reset register ``u_reset.lane_rst_n`` stands beside lane 3,
       274.5 um from lane 0's ``rst_n`` (442.1 ps after the tree against the
       420 ps budget).
     - low
     - The ``rst_n`` budget is the routed top's part plus margin (440 ps).
     - Lane budget report, ``rst_n`` class.
   * - The configuration fence between the western bank pairs is 5.48 um
       wide (13.55 um in release 1.1), 87% full after the clock tree.
     - low
     - None: the routed top has no DRC violation and no global route
       overflow there.
     - Detailed route DRC and global route of the top.
   * - The layout flow's bounds for release 1.1's A1 taps applied to the
       derivative top, which has A1 in its RTL and no A1 spare taps.
     - low
     - The derivative's top sets ``A1_TAP_BOUNDS`` to 0, so the bounds are
       left out.
     - The top's clock tree log has no A1 bound.
   * - The flow's worst path at the tree stage is ``scan_en`` to
       ``u_lane1/scan_en`` (-132.7 ps), which sign-off does not time in
       ``func``.
     - low
     - None: sign-off holds ``scan_en`` at 0 in ``func``, and shift is timed
       at 10 ns.
     - Sign-off's slack check of the top in both modes.
   * - The north edge strip of 5 um holds no port and no cell; without it
       the die would be 401.4 x 308.8 um (3.1% smaller).
     - low
     - Not taken: the die's height also sets the configuration fence's
       width through the band pairs' quarters, which is 5.48 um already, and
       release 1.1's floorplan script is shared.
     - Listed open in the README as a possible saving.

The reading held the outline (407.916 x 313.740 um at 1.300:1, channels of
11.958 um, side strips of 60.6 um holding 402 input and 364 output port
buffers and no band logic), the crossings (229.9 to 249.0 um for the headers
of lanes 1 and 3, 216.7 to 251.1 um for the descriptors of lanes 0 and 2),
the scan chains (402 to 410 flops in the lane, 365 to 387 in the top), the
SRAM pin channels (12.0 um in the lane, 14.0 um between the banks), the lanes'
clock arrival 19 to 23 ps ahead of the top's registers, and the lane's power
density, 2.0 mW per 1,000 um² against 1.86 in release 1.1, so 7.5% and not
30% to 40% higher. It did not judge the top's routed drop, setup in
``shift`` or the derivative's spare cells.

Multi-hit runs at two ways
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's first whole sign-off runs (``signoff_lane_2way_001`` and
``signoff_host_2way_001``) failed one bench run at each level, and with it
the coverage, mutant and netlist runs, which need every run to pass.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - A1's testbench patch stores the ``multi_hit`` runs' keys in fixed
       places (lane bench: way 2, ways 1 and 3; top bench: way 2, pair 1,
       ways 1 and 3, pairs 0 and 1). At two ways the second copy of a key
       is never written, so the flag reads 0 where the run expects 1 (lane
       bench at edge 277, top bench at edge 1715).
     - high
     - ``derivative/tb.patch``, applied after A1's to the derivative's copy
       alone, takes the ways and pairs from ``ADJ_WAYS``. The two-pair IPv6
       key and the IPv6 key with its even word alone in pair 1 cannot be
       built with one pair, so the top's run prints that they are left out,
       and its steps that set a lane's flag with the two-pair key use the
       key in ways 0 and 1 (*Specification*, section *Building the
       derivative*). Every expected flag value of A1's runs stands.
     - Sign-off's bench, coverage, mutant and netlist checks of both
       derivative levels. ``make tb-patch-2way``: the same log lines and
       table writes as A1's runs at four ways, a moved key seen to differ,
       and each run failing on a flag never set, set by a single hit or not
       cleared by a write of 1.

Responses in an AXI reset and the derivative's workload
-------------------------------------------------------

Two faults were shown after the derivative's release by cases worked through
the design against the AMBA AXI protocol specification (section on reset) and
requirement 2. The AXI fix is the subject of *Specification*, section *AXI
reset fix*, and of ``runs/103_axi_reset_fix.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - A ``CONFIG`` write is taken at AXI edge 0 and BREADY stays 0.
       ``axi_rst_n`` falls between edges 4 and 5 (A = 5) and the master is
       reset with the slave. ``BVALID`` rises at edge 5, is still 1 after
       edge 6 and falls at edge 7, since only the synchronized reset clears
       it. A ``STATUS`` read does the same with ``RVALID``. AXI requires both
       low throughout a reset.
     - high
     - Both ports are gated with the pin on every top, by a metal-only
       change of two spare AO22s on each routed top (A0, A1, the grade and
       the derivative).
     - Run ``reset_axi_valid``: 24 cases at distances of 0 to 11 AXI cycles,
       each output checked after every edge that samples the pin low and for
       12 edges after the release. Without the fix it fails on A0, A1 and
       derivative sources (a response at 1 after 41 such edges, 3 rises),
       and with it it passes (``make bench-axi-reset``). Whole sign-off of
       the four fixed tops at SIGNOFF PASS (``runs/103_axi_reset_fix.rst``).
   * - The derivative top's ``workload`` run sent headers to all 72 hosts,
       placed or not. At two ways an IPv6 host has one candidate index, so
       2 to 4 hosts found no place, and their headers missed, sent no MAC-VRF
       request and met no bank. The measured 3.435 headers per cycle was not
       the rate on uniformly hashed destinations.
     - medium
     - The derivative's testbench patch fills the lane pools with placed
       hosts only, the same number from every bank.
     - ``workload`` on the derivative's sources, seeds 1 to 3: 3.271, 3.275
       and 3.288 headers per cycle, against 3.380, 3.355 and 3.418 before;
       3.258 in sign-off's bench of the derivative's fixed top and of its
       original top (``signoff_host_2way_003``).
