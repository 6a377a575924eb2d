Specification
=============

The block ``irb_host`` is the host lookup and rewrite stage of the EVPN leaf
switch for asymmetric integrated routing and bridging. It takes IPv4 and IPv6
headers that the FIB stage has already routed to a stretched subnet, finds the
destination host's MAC address and its VTEP or local port, and emits one
rewrite descriptor for every header. The chip has four of these blocks, one
for each ingress pipeline.

The block contains four identical lookup lanes and a top. Each lane holds its
own copy of the subnet table and the ARP/ND adjacency table and does all of
the per-header work. The top holds the shared MAC-VRF table in eight banks,
the request and response crossbars between the lanes and the banks, the
AXI4-Lite slave and the configuration broadcast. The lane is one hardened
partition, placed four times. The block is built in ASAP7 for a core clock of
1.06 GHz (943 ps).

What is seen at the ports and registers (field layouts, hashes, register map,
orderings and reset edges) is specified in *Interface*. This document gives
the design behind it.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Block, top level
     - ``irb_host``
   * - Lane partition, four instances
     - ``irb_lane`` (``u_lane0`` to ``u_lane3``)
   * - Clocks
     - ``core_clk`` (943 ps) and ``axi_clk`` (1886 ps)
   * - Resets, active low
     - ``core_rst_n`` and ``axi_rst_n``
   * - Modes
     - ``func`` and ``shift`` (scan shift, both clocks at 10 ns)
   * - Sizing parameter
     - ``ADJ_WAYS``, 2 to 4, planned 4
   * - Revisions
     - A0, and the metal-only stepping A1
   * - Testbench figures
     - ``headers_per_cycle``, ``latency_cycles``, ``load_start_ns``,
       ``load_end_ns``, ``idle_start_ns``, ``idle_end_ns``

Lane pipeline
-------------

Each lane accepts one header per cycle. Edge 0 is the rising edge of
``core_clk`` at which ``hdr_valid`` and ``hdr_ready`` are both sampled high,
and edge n is the n-th edge after it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Level
     - Stage
   * - 0
     - lane
     - Header enters the input register behind a two-entry skid buffer.
       ``hdr_ready`` is registered.
   * - 1
     - lane
     - Both subnet SRAMs latch the subnet index. One adjacency index per way,
       hashed from subnet and destination address, is registered.
   * - 2
     - lane
     - Subnet entry registered. Each adjacency SRAM latches its own way's
       index.
   * - 3
     - lane
     - Compare of all ways, with an IPv6 entry spanning ways 2k and 2k+1. The
       per-way hit vector, the selected entry and its ``no_flood`` bit are
       registered.
   * - 4
     - lane
     - MAC-VRF hash of L2VNI and host MAC gives bank (3 bits) and bucket index
       (8 bits). The request register drives ``mreq_*``, a credit is spent
       and the header's rewrite context is written to the pending buffer.
   * - 5
     - top
     - Request enters the lane's request queue (six entries) beside the
       lane's pins.
   * - 6
     - top
     - Queue head wins its bank's round-robin arbitration and leaves the
       queue. The bank SRAM latches the bucket index.
   * - 7
     - top
     - Both 128-bit entries of the bucket are compared with the 72-bit key.
       The response is registered beside the bank.
   * - 8
     - lane
     - The response crossbar delivers ``mrsp_*`` to the lane response
       register.
   * - 9
     - lane
     - Rewrite of MACs, TTL or hop limit, incremental IPv4 checksum, L2VNI,
       VTEP or port, and action.
   * - 10
     - lane
     - Descriptor enters the two-entry output skid buffer, which drives
       ``desc_*``.

With no bank conflict the downstream takes the descriptor at edge 11, so the
latency is 11 cycles. A header that sends no MAC-VRF request (an invalid
subnet, a TTL trap or an adjacency miss) takes the same 11 cycles and leaves
in order with the others.

The pending buffer holds the rewrite context of every header from edge 4
until its descriptor, twelve entries in header order. It fills the output skid
buffer, so ``desc_ready`` acts only on the skid buffer and, through it, on the
pending buffer. A bank read, once granted, is never stalled.

The lane never receives a grant. The front of the lane (edges 0 to 4) stops
on one registered condition, no credit or no free pending entry, which needs
only fanout buffering. The input skid buffer takes the headers that arrive
while the registered ``hdr_ready`` falls. A request that loses arbitration is
seen only by its queue head, which competes again in the next cycle without a
bubble.

MAC-VRF path
------------

Each MAC-VRF bank word is a bucket of two 128-bit entries, each keyed on
L2VNI and MAC (72 bits). One hash of the key gives the bank and the bucket,
so a lookup reads one bank word and nothing else. The hash and the entry
layout are given in *Interface*, section *MAC-VRF table*.

Request queues and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps one request queue of six entries per lane, placed at the band's
edge beside that lane's pins. Its entries are clock gated on write. The lane
issues a request only while it holds a credit, and starts with six. The loop
of one credit runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Level
     - Credit
   * - 4
     - lane
     - The request register loads and the lane's credit count falls by one.
   * - 5
     - top
     - The request is written into the queue.
   * - 6
     - top
     - The request wins its bank and leaves the queue. The top registers one
       credit onto ``mreq_credit``.
   * - 7
     - lane
     - The lane registers ``mreq_credit``.
   * - 8
     - lane
     - The returned credit is counted and can be spent by the next request.

The loop is four cycles long, so four credits would just sustain one request
per cycle with no slack. One register added on ``mreq_credit`` in closure
would make it five cycles and cap the lane at 4/5 = 0.8 requests per cycle,
which is just the 0.8 per lane that 3.2 needs, with nothing left for bank
conflicts. Six credits cover a loop of up to six cycles, a register on each
side of the credit included, and let the queue hold two requests behind a head
that lost arbitration while the lane keeps issuing. The queue has as many
entries as there are credits, so it cannot overflow. A credit held by the lane
and an entry in its queue are counted together, and the sum stays between 0
and 6.

Arbitration
~~~~~~~~~~~

Arbitration is replicated so that no path runs from a bank back to a queue in
one cycle. Every queue site and every bank receives the four queue heads'
valid bits and 3-bit bank ids and the table-write request, and each holds its
own copy of all eight round-robin pointers. Every site therefore computes the
same grants in the same cycle. A queue pops on its own copy of the result, and
a bank steers its request multiplexer on its own copy. The table-write port
has priority at its bank. After a lookup grant a bank's pointer moves to the
lane after the one granted.

No register may be added inside this arbitration, because a registered grant
would halve throughput. Spare latency cycles go only on the request payload
and response wires.

Request crossbar and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The request crossbar is a 5:1 multiplexer per bank, for four lanes and the
table-write port, placed in the pair channel beside that bank and steered by
that bank's copy of the arbitration. The granted bucket index drives the
bank's address pins at edge 6, and the key and the request's flag bit enter
the bank's key register, which is clock gated on grant.

Bank compare and response
~~~~~~~~~~~~~~~~~~~~~~~~~

Both entries of the bucket are compared with the key. A hit returns the
entry's local or remote action and its ``egress`` field. A miss returns the
flood action, which the lane turns into a flood in the subnet's L2VNI. The
request's flag bit, which carries the adjacency entry's ``no_flood`` bit, is
registered through this stage and returned in ``mrsp_flags``, so that revision
A1 changes only gates here. In A1 a miss whose flag is set returns the trap
action in place of the flood action (section *Revision A1 provisions*). The
response register beside each bank is clock gated on a valid response.

Response crossbar
~~~~~~~~~~~~~~~~~

The response crossbar is an 8:1 multiplexer per lane, placed beside that
lane's pins and selected by the bank id that travels with the grant. A
response reaches the lane exactly two cycles after its request wins its bank.
Each queue is served in order and that delay is fixed, so responses of one
lane return in the order of its requests and need no tag.

Table writes
------------

The SRAMs have no write mask, so every table write is staged through the
AXI slave's 256-bit staging buffer and committed whole. A subnet entry or an
adjacency word is one 128-bit commit. An IPv6 adjacency pair (ways 2k and
2k+1) is one 256-bit commit that writes both ways in the same cycle, because
the lanes' write bus ``cfg_wr_data`` carries 256 bits, so a lookup sees
either the whole old pair or the whole new one. A MAC-VRF commit replaces a
whole bucket, both of its entries. Tables cannot be read back, so software
keeps its own copy.

Lane table writes are broadcast to the four lanes over ``cfg_*``. Every lane
captures a write into its one-entry write register on the same edge and
writes its SRAMs in the next cycle. That cycle holds the header that would
have read the written SRAM, and the headers behind it, for one cycle. A write
is therefore complete two cycles after it was presented, whatever the
backpressure, so its AXI response never waits on a lane and an AXI reset
cannot leave the four copies different. The top presents at most one lane
table write every four cycles, the length of one handshake between the
domains (section *Clocks*).

A write can meet a header that a stall holds with its read data still on an
SRAM's outputs. Writing that SRAM destroys the data, so the lane reads the
SRAM again at the held header's index after the write and before the header
advances. A table write therefore never changes a lookup's result except as
*Interface*, section *Orderings*, allows, however long the header is held.

A MAC-VRF commit takes one cycle of its bank with priority over lookups, and
a lookup that loses to it competes again in the next cycle like any other
conflict.

Table capacity
--------------

Hashing sets the usable capacity of both tables. In the adjacency table each
way has its own hash, and an IPv6 pair uses the hash of its even way, so
software can move an entry between its candidate ways to make room. A single
hash for all ways would overflow a set long before 1,024 IPv4 hosts. The
MAC-VRF table keeps one hash into buckets of two entries, because a second
probe would double bank traffic. A host that cannot be placed takes the miss
action.

The usable load of each table is stated as the number of entries at which the
first insert fails with uniformly hashed keys, and as the share of entries
that cannot be placed when the table is filled to its full size (1,024 IPv4
hosts and 4,096 MAC-VRF entries). Both figures are given by the table model
of ``make model`` in the section *Figures from the runs*.

``ADJ_WAYS`` is 4 in the RTL, as planned. The architecture accepts 2 to 4,
with capacity following the choice and throughput unchanged. Four ways give
the most capacity, and the lane with four ways is already well below its
estimated size (section *Lane size*), so fewer ways would take it further
from the estimate.

With four ways and relocation the first IPv4 insert fails at about 96% of
1,024 hosts. IPv6 hosts have only two candidate pairs, so the first IPv6
insert fails at about half of the 512 pairs, and the stated 512 IPv6 hosts is
the raw count of pairs, not a usable load. The MAC-VRF table, with one probe
into buckets of two, fails its first insert at a few hundred entries, and
about 27% of 4,096 uniformly hashed hosts cannot be placed. Software should
plan on roughly 3,000 MAC-VRF hosts. A host that cannot be placed takes the
miss action.

Memories
--------

The model figures come from ``make model`` at commit ab987b9 (eight
windows of 5,000 cycles, twelve table fills), the testbench figures from the
Verilator runs of the testbench at commit f122484, and the cell counts and
the idle ratio from the synthesis and the project's idle-ratio check of
layout runs 037 (lane) and 047 (top) in ``runs/runs.csv`` (RTL 51474cd).

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 14 18

   * - Table
     - Macro
     - Size (um)
     - Count
     - Where
   * - Subnet to L2VNI, bridge domain and gateway MAC, one 128-bit entry
     - ``fakeram_256x64``
     - 16.72 x 42
     - 2 per lane
     - lane
   * - ARP/ND adjacency, 1,024 IPv4 or 512 IPv6 hosts
     - ``fakeram_256x128``
     - 16.72 x 84
     - ``ADJ_WAYS`` per lane
     - lane
   * - MAC-VRF, 4,096 entries
     - ``fakeram7_256x256``
     - 33.25 x 84
     - 8
     - top

With four ways the block has 32 SRAMs, six in each lane and eight in the top.
Every SRAM sits behind a wrapper, with a behavioural model of the project's
own that writes whole words, and is clocked from the register tree. Every
macro has all its pins on one edge on M4, so macros stand in mirrored pairs
whose pin edges face a logic channel of about 10 um.

The macros' timing views are given at the typical corner only, with read data
218 ps after the clock and 50 ps of setup and hold at every input. Slack on
paths into and out of the SRAMs is therefore an estimate.

Clocks
------

``core_clk`` runs at 943 ps. ``axi_clk`` runs at 1886 ps and is divided from
``core_clk`` outside the block, with its rising edges on every second rising
edge of ``core_clk``. The two clocks are synchronous. Paths between them are
timed with no synchronizer, and the shortest distance between an edge of one
clock and the next edge of the other is 943 ps.

Every handshake between the domains is level based. The sending side holds
its request and its data until it sees the acknowledge, and only then drops
the request. The receiving side acts once on each request, at the first of its
own edges at which it sees it, and holds the acknowledge until the request
falls. A transfer therefore does not depend on which core edge an AXI edge
falls on. A full handshake takes at least four core cycles.

An AXI write to ``CONFIG``, ``COMMIT`` or a ``STATUS`` register is handed to
the core domain in this way. The core side acknowledges only once the write
has taken effect at every lane, and the slave raises ``BVALID`` after that. A
status clear becomes a single-cycle ``cfg_status_we`` at the addressed lane
only. Configuration and status values are read across directly, because those
paths are timed.

Resets and modes
----------------

Each domain has its own reset. ``core_rst_n`` and ``axi_rst_n`` are sampled by
plain two-flop synchronizers on their own clocks, with no asynchronous clear,
so assertion reaches the logic on a clock edge just as release does and no
register sees its reset change inside its setup window. Only control
registers are reset, synchronously. SRAM contents, the staging buffer and
data registers keep their values through either reset.

A reset pulse must last at least 4 cycles of its own clock, with that clock
running. A shorter pulse is either taken by the first synchronizer flop or
missed, and only the second flop fans out, so it resets the whole domain or
nothing, never part of it.

The core reset runs from its synchronizer through two further stages. The
first of them reaches the lanes as ``rst_n`` and clears ``hdr_ready``. Every
control register of the core domain, in the top and in the four lanes, is
reset from the second stage, whose copies in the top and in each lane are fed
from that one first stage and change on the same edge. Credits, queues and
pending buffers therefore start together, and no header is accepted on the
edge at which the registers behind it are reset.

Core reset alone. With E the first core edge at which ``core_rst_n`` is
sampled low, ``hdr_ready`` is 0 after edge E+3, although a header can still be
accepted at E+3 itself, and every control register is reset at E+4. Every
header accepted before E+4 whose descriptor has not been taken is then
discarded without a descriptor, and ``descK_valid`` is low until the domain
leaves reset. The AXI slave takes no address or data while the core domain is
in reset. A write that it took before the reset and that still needs the core
domain takes effect after release and is answered then. With R the first edge
at which ``core_rst_n`` is sampled high again, ``hdr_ready`` is 1 from edge
R+3, and a header offered at R+4 is accepted and looked up in the unchanged
tables.

AXI reset alone. ``BVALID`` and ``RVALID`` fall with ``axi_rst_n`` (section
*AXI reset fix*). With A the first AXI edge at which ``axi_rst_n`` is sampled
low, the slave is idle from AXI edge A+2, and a transaction that was not
complete is dropped without a response. A table commit that has reached the
core domain completes at every lane, because the core side of the handshake
and the lanes' write registers are in the core domain, which the AXI reset
does not touch. The four lanes therefore never hold different tables. Headers
keep flowing in every lane throughout.

*Interface*, section *Resets*, is the contract for these edges.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. ``test_mode`` bypasses
both reset synchronizers, so the resets come straight from the pins, and
``scan_en`` opens every clock gate.

Scan
----

The design is full scan with ASAP7 scan flops, which have no asynchronous
reset, so the synchronous resets above suit them. Shift runs both clocks at
100 MHz (10 ns). Each chain is on one clock, holds at most 500 flops and never
crosses a lane boundary.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - Level
     - Chains
     - Clock
     - Block scan bits
   * - Lane k (k = 0 to 3)
     - 10
     - ``core_clk``
     - ``scan_in`` and ``scan_out`` bits 10k to 10k+9
   * - Top
     - 9
     - ``core_clk``
     - bits 40 to 48
   * - Top
     - 1
     - ``axi_clk``
     - bit 49

A lane can thus hold 5,000 scan flops, and the top 4,500 on ``core_clk`` and
500 on ``axi_clk``. The spare flops sit on the chains like any other. Chains
are stitched by location after a first placement, and no chain ends on the
first stage of a reset synchronizer.

Floorplan
---------

The die is a rectangle 1.3 times as wide as it is tall. A horizontal band
across the middle holds the top. Lanes 0 and 1 are placed north of the band
in R0, and lanes 2 and 3 south of it in MX, so every lane has its headers on
its west edge, its descriptors on its east edge and its MAC and configuration
pins facing the band. The two lanes of a row are separated by a plain channel
of at most 12 um. A strip of top rows runs along the die edge for port
buffers.

.. image:: images/floorplan.svg
   :width: 90%
   :alt: Floorplan of irb_host with four lanes and the MAC-VRF band

Lane size
~~~~~~~~~

A lane contains six macros, 2 x 702 um² of subnet SRAM and 4 x 1,404 um² of
adjacency SRAM, 7,022 um² in all, and an estimated 20,000 cells. At 53%
utilization (cells and macros over the lane's core) a core of about 195 x 100
um (19,500 um²) holds 10,335 um² of both, which leaves 3,313 um² for the
cells, an average of 0.17 um² a cell. The first synthesis checks that average
and sets the final size.

Synthesis gave 9,512 cells in the lane and 11,357 in the top, about 49,400
standard cells for the block with its 32 SRAMs. As placed, with scan flops,
clock trees, repair buffers and spare cells, the lane holds 15,906 cells and
the top 27,434 of its own, about 91,100 for the block (sign-off of layout
runs 037 and 047, taps and fill not counted), against the estimate of
95,000. The lane is about 80% and the top about 183% of their estimates as
placed. Every unit is at full size, so the planned size is corrected here
rather than the design. The lane's core is sized from its synthesized cells,
each flop counted at its scan flop's size, and its taps, at 53%: 172.6 x 100.4
um at placement. The 100 um height holds the 84 um adjacency macros with
rows beside them. The routed lane's die was 175.284 x 102.6 um in layout run 037, with 54.2%
utilization at global placement and 56.4% after the clock tree, repair and
spare cells, and is 175.338 x 102.6 um from layout run 048.

Band height and the centre cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band holds the eight 84 um tall banks in one row of four mirrored pairs.
Each pair channel holds its banks' compare logic, arbitration copies and
request multiplexers. The request queues and response multiplexers sit at the
band's north and south edges beside each lane's pins. The configuration
registers and the AXI slave share the gap between the two western bank
pairs, over lane 2, with the AXI ports on the south edge below them.

The band's height is set by the horizontal wires that cross it. A cut
through the band's centre is crossed by about 1,440 horizontal nets.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Nets across the centre cut
     - Count
   * - Headers of lanes 1 and 3, 2 x (200 + 2)
     - 404
   * - Request payload, 4 x (8 index + 72 key + 1 flag)
     - 324
   * - Responses from the banks to the lanes' multiplexers
     - 448
   * - MAC-VRF write data and bucket index, 256 + 8 + 1
     - 265
   * - Total
     - 1,441

The descriptors of lanes 0 and 2 (2 x 182 wires) leave the channels and run
east, so a cut just east of the centre sees them in place of the headers,
which is fewer. Over a bank M1 to M4 are blocked and only M6 runs
horizontally, so M6 is the band's horizontal budget. At a pitch of 64 nm a
band of 115 um offers about 1,800 M6 tracks, less those under its M6 straps,
and the 1,440 nets take about 80% of them. The banks and their logic rows need
only about 105 um, whose 1,640 tracks would be 88% full. The band is
therefore about 10 um taller than its cells need, and that strip is kept free
of cells for the crossing headers and descriptors.

The layout needed more than this estimate. The centre cut leaves out the
vertical wires that turn into and out of every bank pair's channel, the M6
power straps over the banks and the detours around the fences of the bank
logic. A band of 115 um overflowed at global route, and the band is 123 um in
the routed top, with 14 um channels between the banks of a pair (layout runs
026 to 031, see *runs*).

Channels
~~~~~~~~

Each channel mouth turns 384 wires onto M3, M5 and M7, the header of the lane
on the channel's east side (202 wires) and the descriptor of the lane on its
west side (182 wires). A 12 um channel offers 333 M3 tracks, 250 M5 and 187
M7, 770 in all, so the turning wires take half of them. A 10 um channel would
offer about 640, of which only about 480 remain after straps and vias, so the
channels take the full 12 um.

The routed top showed that the mouth between lanes 2 and 3 can carry more
than the turning wires. With the AXI slave in the band directly above that
channel and the AXI and scan ports beside its foot, the global route took the
AXI and scan wires from the south edge up the channel rather than over the
lanes on M7. At the lanes' band edge the mouth was then crossed by 607 nets
(385 turning, 121 AXI, 93 scan and 8 others, layout run 068), and a
channel of 12 um ended one or two tracks over capacity in every layout from
run 049 to run 058. Layout runs 064 to 068 widened the channels to 14 um,
beyond the specification's limit.

The south edge is therefore laid out so that only the turning wires, the two
clocks, the two resets and the test controls use the channel.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - South port group
     - Span, fraction of the die width
     - Destination
   * - AXI4-Lite
     - 0.18 to 0.27
     - AXI slave over lane 2
   * - Scan of lanes 0 and 2, and the top's western chains
     - 0.28 to 0.32
     - the scan pins of lanes 0 and 2, and the top's western chains
   * - Clocks, resets, ``scan_en``, ``test_mode``
     - 0.488 to 0.512
     - the band's centre, up the channel
   * - Scan of lanes 1 and 3, and the top's eastern chains
     - 0.70 to 0.74
     - the scan pins of lanes 1 and 3, and the top's eastern chains

Each group stands below its destination, so its wires climb straight over
lane 2 or lane 3 on M7, and a route through the channel would be a detour
along the 5 um south strip. The south strip is blocked for cells but within
5 um of each group, where the port buffers go. Each of the top's chains has
its ports in the group on the side of its end flops. In layout run 071, with
channels of 11.958 um, 407 nets cross the south mouth and 391 the north mouth,
and the top's global route ends with no overflow. Of the 407, 393 are
turning wires. The others are pieces of the top's chains 43, 44, 46 and 47,
whose end flops lie in the lane rows beside the channel, the scan enable, and
the clock, reset, test and AXI nets. The counts take every net whose
global route guide on M3, M5 or M7 crosses the lanes' band edge inside the
channel, each buffered segment counted apart, and are made by ``make
mouth-host``.

Die
~~~

The die height is two lanes, the band and two edge strips of about 5 um,
2 x 100 + 115 + 10 = 325 um. The 1.3:1 outline then sets the width at
1.3 x 325 = 423 um. Two lanes and a channel take 2 x 195 + 12 = 402 um of it,
which leaves strips of about 10 um on the west and east edges for the header
and descriptor port buffers. The die is about 423 x 325 um (137,500 um²), and
its 32 SRAMs cover about 50,400 um² of it.

The routed top is 440.208 x 338.580 um (149,046 um², 1.30:1), with the
123 um band, lanes of 175.338 x 102.6 um and, from layout run 069, channels
of 11.958 um between them. The macro placer puts a lane on a 48 nm grid, so
the east lanes are stepped west to keep each channel within 12 um. The lanes
are narrower than planned, so the strips beside them on the west and east
edges are about 39 um wide rather than 10 um, and they hold port buffers only.
This outline is the one that the limits take at RTL freeze.

Routing layers
~~~~~~~~~~~~~~

Lanes route on M2 to M6. The top routes on M2 to M7, and over a lane only on
M7, which is vertical. The headers of lanes 1 and 3 and the descriptors of
lanes 0 and 2 therefore run through the band and up the channels, and the
AXI, scan and reset wires run north over lanes 2 and 3 on M7. M8 and M9
carry power only.

Utilization, pin sides, macro orientation and keep-outs are held by a
project script in CI.

Clock tree
----------

``core_clk`` enters at the south edge in the channel between lanes 2 and 3
and is rooted at the band's centre. The top's tree drives the four lane clock
pins, the banks and the top registers. It is balanced to the lanes' internal
insertion delay, taken from their timing views, so that lane and top
registers see the same arrival. The views bound a lane's insertion delay
rather than give the mean arrival of its registers, so the lanes get no
pad at the tree stage. After routing the balance is measured on the
extracted wires, and an early lane's clock pin gets pad buffers, as many as
fit whole into the gap. The SRAM clock pins hang on the register tree
rather than on a tree of their own, because the paths into and out of the
banks are among the critical ones. ``axi_clk`` also enters at the south edge
and feeds the AXI slave in the band over lane 2. Its tree is balanced to the core
tree at the slave, because the paths between the domains are timed as
ordinary single-cycle paths.

Inside a lane the pipeline registers are clock gated by their stage valid
through the clock-gate wrapper, so an idle lane clocks only its control
registers. In the top the queue entries are gated on write, and the bank key
and response registers on grant and on a valid response.

The trees are held to the targets below in ``func``, on the flat block with
both levels' routed netlists and parasitics. An arrival is the mean of the
early and late arrival of a rising edge at a flop's clock pin, and the skew
of two flops is the difference of their arrivals, since the OCV derates and
the clock uncertainty are carried by the slack. Clock gates and SRAMs do not
count as registers here.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Figure
     - Corners
     - Target
   * - Lane insertion delay, mean arrival at the lane's registers from its
       clock pin
     - SS
     - at most 300 ps
   * - Block insertion delay, mean arrival at every register from the
       ``core_clk`` port
     - SS
     - at most 550 ps
   * - Mean arrival at each lane's registers less that at the top's
       ``core_clk`` registers
     - SS, FF
     - -30 to +30 ps
   * - Mean arrival at the top's ``axi_clk`` registers less that at its
       ``core_clk`` registers
     - SS, FF
     - -30 to +30 ps
   * - Skew of ``core_clk`` between registers that share a path, for setup
       and for hold
     - SS, FF
     - at most 94 ps (10% of the period)

Sign-off measures each level's own skew and latency, and holds its port
registers within 47 ps (5% of the period) of its mean arrival.

Power grid and IR drop
----------------------

The lane's grid has M1 and M2 rails, M5 and M6 straps, and M5 straps over the
SRAMs. Its supply pins are its M6 straps. The top adds M5 and M6 straps in
the band, M7 straps over the whole die that land on the lane pins, and an M8
and M9 mesh whose M9 straps are the block's supply pins. Over the lanes the M7
straps stand at 5.4 um and the M8 and M9 straps everywhere at 10.8 um, so
that each lane's 45 mA reaches its pins within the top's share. The lanes'
M7 straps lie on the tracks of the top's own M7 straps, so that every top
strap in the edge strips and the band goes on over the lane; a strap that
stopped at a lane's edge left the gcell there with no M7 track for a wire
climbing over the lane (layout runs 047 to 058). At the top,
sign-off counts each lane with the power of its own run, which puts it on the
lane's centre line.

The drops of the two levels add, so the 2.5% static limit per rail is shared
out between them. The top is allowed 1.5% from its M9 pins to its own cells
and to the lane pins, and the lane 1.0% from its M6 pins to its cells. At the
nominal 0.7 V these are 10.5 mV and 7 mV.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - SRAM power for IR
     - Each
     - Per level
     - Block
   * - ``fakeram_256x64``
     - 0.8 mW
     - 1.6 mW a lane
     - 6.4 mW
   * - ``fakeram_256x128``
     - 1.2 mW
     - 4.8 mW a lane
     - 19.2 mW
   * - ``fakeram7_256x256``
     - 2.0 mW
     - 16.0 mW
     - 16.0 mW
   * - Total
     -
     - 6.4 mW a lane, 16.0 mW top
     - 41.6 mW

The eight banks put 16 mW into one row across the band, which is why the top
adds its own M5 and M6 straps there. The standard-cell power is taken from
the ``workload`` run's activity.

Idle power
----------

Idle standard-cell power must be at most 15% of its value at full load. It is
set by the clock branches that keep running, not by leakage. SLVT leaks about
100 times as much as RVT at the typical corner, yet the leakage of 35% SLVT
among 95,000 cells is estimated at well under 1% of full load. The budget is
therefore shared out by clock branch.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Branch running while idle
     - Share of full-load power
   * - Top trunk of ``core_clk`` to the lane pins, bank clock pins and top
       leaves, padded to the lanes' insertion delay
     - 5%
   * - Lane trunks above the clock gates, four lanes
     - 4%
   * - Ungated control registers of both levels, with the ``axi_clk`` tree
       and the AXI slave
     - 3%
   * - Leakage of every cell
     - 1%
   * - Reserve
     - 2%
   * - Total
     - 15%

Idle is the ``workload`` run's window from ``idle_start_ns`` to
``idle_end_ns``, with no header offered and both clocks running, and full load
its window from ``load_start_ns`` to ``load_end_ns``. The ratio is measured by
the project's idle-ratio script on the routed netlist. SLVT is used only
where timing needs it, on at most 35% of cells.

Critical paths
--------------

Every path closes at the slow corner with 30 ps of setup uncertainty and 5%
OCV, which leaves at most 913 ps before derating.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Path
     - From and to
     - Budget
   * - 1
     - Queue head bank ids broadcast to every copy of the arbitration, and the
       granted payload through the request multiplexer to a bank's address
       pins, up to about 300 um one way
     - 913 ps less the bank's 50 ps setup
   * - 2
     - Bank read data through the compare of both entries to the response
       register
     - 913 ps less the 218 ps read
   * - 3
     - Bank response register through the response multiplexer to the lane
       response register, up to about 300 um
     - 913 ps
   * - 4
     - Adjacency read data through the compare of all ways to the hit
       register
     - 913 ps less the 218 ps read
   * - 5
     - Header ports of lanes 1 and 3 and descriptor ports of lanes 0 and 2,
       across the band (about 260 um)
     - 533 ps after the 380 ps header input delay, 493 ps before the 420 ps
       descriptor output delay

The lane's share of path 5 is derived in *Constraints*. The lane-wide stall
after a lost arbitration is not among these paths, because the lane never
receives a grant and its stall is a registered condition. The figures for
paths 1, 2 and 4 rest on the SRAMs' typical-only timing views and are
estimates.

Budgets
-------

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Contribution
     - Cycles
     - Total
   * - Header to descriptor, no bank conflict
     - 11
     - 11
   * - Registers added in closure on request payload or response wires
     - at most 2
     - 13
   * - Lane table write holding a header
     - 1
     - 14
   * - Bound set by the switch pipeline's lookup budget
     -
     - 14

Latency is 11 cycles without bank conflicts and at most 12 when a lane table
write holds a header. Of the three spare cycles below the 14-cycle bound,
closure may spend at most two on registers. The third is kept for the table
write, so the bound holds with table writes running, and the ``latency`` run
measures it that way.

Pending entries
~~~~~~~~~~~~~~~

At one header per cycle a lane needs one pending entry for every cycle of
latency after edge 3, eight at 11 cycles. Every spare cycle spent adds one, so
the 14-cycle bound needs eleven. Twelve entries cover the bound with one entry
left for backpressure.

Throughput
~~~~~~~~~~

The block must sustain 3.2 headers per cycle on uniformly hashed destinations,
0.8 per lane. Four lanes on eight banks under per-bank round-robin lose
throughput to head-of-line blocking, and the margin above 3.2 is small, so
the design loses no cycle on a conflict beyond the retry itself, and each lane
keeps its queue from running empty. The throughput at saturation of the
untimed arbitration, and that of the timed pipeline at 14-cycle latency with
six credits, twelve pending entries and lane table writes, are given by the
model runs of ``make model`` in the section *Figures from the runs*. The
``workload`` run measures the same on the RTL.

Revision A1 provisions
----------------------

Revision A1 is metal-only. Every layer through V0 matches A0, and no instance
is added, moved or resized. Each change is a script on the routed A0
database that rewires spare cells from M1 up, and is proved equivalent to the
patched RTL. The A0 RTL stays frozen at commit 51474cd. The RTL and testbench
changes of A1 are patches in ``eco/``, which make applies to a copy under
``build/``, and the A1 netlist and its equivalence proof are taken from that
copy.

The layers through V0 are all drawing layers of the kit's layer map below M1,
whatever their GDS numbers: well (1), fin (2), gate (7), dummy gate (8), gate
cut (10), active (11), n and p select (12 and 13), LIG (16), LISD (17), V0
(18), SDT (88), SLVT (97), LVT (98), SRAMDRC (99) and SRAMVT (110). A1 is
compared with A0 on every one of them. Note that a change of threshold
flavour, such as a repair that swaps an RVT cell for its LVT twin, alters
layer 98 alone, which a comparison of the layers numbered up to 18 would not
see. The router reaches the cells' M1 pins through V1, the lowest via of the
technology LEF, and V0 exists only inside the cells, so the rewiring draws
nothing below M1.

A0 carries spare gates and spare scan flops, at least 2% of cell area in the
lane and in the top. They stand in groups beside each bank's compare and
response registers in the pair channels (one group for each bank from layout
run 067; one for each pair before), beside the lane's adjacency compare and
beside the lane's status registers. The spare flops are on clock leaves and
on scan chains.

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - Change
     - Level
     - A0
     - A1
   * - a
     - top, bank compare and return
     - A MAC-VRF miss floods in its L2VNI.
     - A miss is trapped to the CPU when the request's flag (the adjacency
       entry's ``no_flood`` bit) is set.
   * - b
     - lane
     - Status bit 3 is reserved and reads 0.
     - Status bit 3 is a sticky flag, set when two adjacency ways or pairs hit
       one header and cleared by writing 1.

Each change must fit in 30 spare gates. A0 therefore already registers every
signal that the changes tap, and a change only adds gates in front of flop
inputs, fed by flop outputs or by the data already present at those inputs.

For change a, the request's flag is registered through the bank compare stage
beside every bank. The action is chosen in front of the response register,
which keeps its name ``response_action``:

``action = (hit0 || hit1) ? (remote ? RSP_REMOTE : RSP_LOCAL) : (key_flags ? RSP_TRAP : RSP_FLOOD)``

The flood and trap codes (2 and 3) differ only in bit 0, and the data of
bit 1 is the miss. The data of bit 0 therefore becomes its A0 data OR the
miss AND ``key_flags``, one AO22 at each of the eight banks. That gate and
the wire to its bank's spare group are added to path 2 of section *Critical
paths* on bit 0. In layout run 047 the least setup slack at that input is
82.2 ps at SS (bank 5, which has a spare AO22 within 19 um of all that it
joins), and every bank has a spare AO22 within 61 um of the registers and
gates that it joins. The gate and its detour cost 45 to 90 ps of the path on
the routed layouts of runs 058 and 065, and bank 5's path kept only 16 to
46 ps in run 065, where A1 then missed setup by 31 ps. From layout run 067
the layout flow keeps 80 ps in hand at the eight inputs, by a bound of
863 ps that holds in its own sessions alone; sign-off times the path to the
period as before.
The lane decodes ``mrsp_action`` 3 into ``TRAP_MISS`` in A0 already, so the
change touches only the top.

For change b, the lane registers its hit vector per way. An IPv6 pair hit is
recorded on the pair's even way only, so two set bits mean two hits whatever
the address family. The vector is qualified by its stage valid, because the
clock-gated register holds stale hits while the lane is idle, and by the
stall, so that a held header counts once. The per-lane status write strobe
and all four status data bits already reach the lane and are registered
there. The flag ``multi_hit`` is clocked by the ungated ``core_clk``:

``set = result_valid && !stall && (two or more bits of result_hit are 1)``

``multi_hit <= !reset_n ? 0 : (multi_hit && !(clear_valid && clear_bits[3])) || set``

and the lane drives ``cfg_status = {multi_hit, status}``. The set term is
true in the cycle in which the result stage hands its header on, which ends
at edge 4 when nothing holds the header. Bits 0 to 2 are set later, when the
descriptor is taken. A set and a clear in the same cycle leave the flag set,
as they leave bits 0 to 2, and a write of 0 to bit 3 keeps it. The core
reset clears the flag and an AXI reset does not reach it. The outcomes at
the registers are listed in *Interface*, section *Register map*.

The flag is one spare scan flop of the group beside the adjacency hit
registers, on an ungated ``core_clk`` leaf. In layout run 037 that group has
spare cells within 28 um of every tap and 6 um of the ``cfg_status[3]`` pin,
and its flops stand at most 37 um from any tap and 21 um from the pin. The
nearest cells of the group beside the status registers are 66 to 100 um from
them. A spare flop has no reset pin, so the reset is part of the gates in
front of it, as it is for every control register.

In A0 ``cfg_status[3]`` is driven by a tie cell and never switches. In A1 it
switches, and sign-off requires a buffer or pad at every port that switches.
Every other port of both levels meets a buffer. The spare mix holds none, so
the ECO must free a buffer of A0 within reach of the pin by rewiring (a hold
buffer whose path keeps its hold without it, for example) and drive the port
through it, not from an inverter or gate of the mix.

The top reads all four bits of each lane's ``cfg_status`` in A0 already, so
no top logic changes for change b. The read path from ``cfg_status[3]`` to
``s_axi_rdata[3]`` is timed for the first time in A1, however. The A0 lane's
timing view gives bit 3 no arc, so the top's A0 sign-off takes that bit as a
static crossing and its layout flow never timed the path. The A1 top is
therefore timed with the A1 lane's views, and the A1 sign-off configurations
carry neither that crossing nor the lane's allowance for a constant
``cfg_status[3]``. With the arcs of bit 2 standing in for those of bit 3 on
the routed top of layout run 047, the path keeps 171.3 ps of setup slack at
SS and 175.1 ps of hold slack at FF. These two figures are estimates from a
timing run outside sign-off.

The changes tap these A0 registers. Top instances are named from
``irb_host`` and lane instances from ``irb_lane``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 28

   * - Change
     - Register tapped
     - Instance
     - Use in A1
   * - a
     - Bank key register, flag bit, which also feeds ``response_flags``
     - ``gen_bank[b].u_bank.u_request_mux.key_flags``
     - The request's ``no_flood`` bit
   * - a
     - Bank response action register
     - ``gen_bank[b].u_bank.u_compare.response_action``
     - Data of bit 1 is the miss, data of bit 0 is rewired
   * - b
     - Per-way hit vector
     - ``u_lookup.result_hit``
     - Two or more hits
   * - b
     - Result stage valid
     - ``u_lookup.result_valid``
     - Qualifies the vector
   * - b
     - Lane stall
     - ``u_request.stall``
     - Counts a held header once
   * - b
     - Status write strobe, registered
     - ``u_output.clear_valid``
     - Clear
   * - b
     - Status write data bit 3, registered
     - ``u_output.clear_bits[3]``
     - Clear
   * - b
     - Control reset of the lane
     - ``reset_n``, from ``rst_q``
     - Clears the flag

Synthesis must keep the registers of these taps, bit 3 of the status data
included, although A0 leaves some of them unused.

Speed grade at 1.2 GHz
----------------------

The block has a second speed grade, for a core clock of 1.2 GHz (833 ps),
beside release 1.1 at 1.06 GHz. The grade has the same function and the same
cycle behaviour at every port of the block and of the lane, and is built from
the same RTL, whose modules keep their names. The testbenches of both levels
and the reference model are those of release 1.1. The lane's testbench checks
the lane's ports cycle by cycle, so no register moves across the lane
boundary.

Clocks at 833 ps
~~~~~~~~~~~~~~~~

``axi_clk`` is divided by two from ``core_clk``, with its rising edges on
every second rising edge of ``core_clk``, as in release 1.1. The shortest
distance between an edge of one clock and the next edge of the other is
833 ps. Every path closes at the slow corner with 30 ps of setup uncertainty
and 5% OCV, which leaves at most 803 ps before derating. The lane's share of
path 5 of section *Critical paths* at this period is derived in
*Constraints*, section *Speed grade at 1.2 GHz*.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Grade
   * - Levels in sign-off
     - ``irb_lane``, ``irb_host``
     - ``irb_lane_1200``, ``irb_host_1200``
   * - ``core_clk`` in ``func``
     - 943 ps
     - 833 ps
   * - ``axi_clk`` in ``func``
     - 1886 ps
     - 1666 ps
   * - Both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - Threshold flavours in the layout flow
     - RVT, LVT
     - RVT, LVT, SLVT

Everything else is unchanged: the clock uncertainties, the 5% OCV, the
corners, the port delays in picoseconds (380 ps on headers, 420 ps on
descriptors, 850 ps on AXI4-Lite), scan with chains of at most 500 flops and
none across a lane boundary, 3.2 headers per cycle, the latency of 11 cycles
(12 with a lane table write) and its bound of 14, the outline and die areas,
channels of at most 12 um, lanes at 53% utilization, the routing layers, and
spare cells of at least 2% of cell area in each level.

SLVT leaks about forty times as much as RVT at the slow corner, yet 35% SLVT
adds only about 0.6 mW at the typical corner (estimate). The idle limit
therefore does not bind the SLVT share.

IR drop at 833 ps
~~~~~~~~~~~~~~~~~

The switching power of both levels rises with the clock by 943/833, about
13%, and the drops rise with it. The 2.5% per rail is therefore shared as
1.15% in the lane (8.05 mV at 0.7 V) and 1.35% in the top (9.45 mV), which
gives both levels about the same headroom over the drops of release 1.1
scaled by that factor. SRAM power for IR is scaled by the same factor and
rounded up.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - SRAM power for IR
     - Each
     - Per level
     - Block
   * - ``fakeram_256x64``
     - 0.91 mW
     - 1.82 mW a lane
     - 7.28 mW
   * - ``fakeram_256x128``
     - 1.36 mW
     - 5.44 mW a lane
     - 21.76 mW
   * - ``fakeram7_256x256``
     - 2.27 mW
     - 18.16 mW
     - 18.16 mW
   * - Total
     -
     - 7.26 mW a lane, 18.16 mW top
     - 47.2 mW

Own checks at 833 ps
~~~~~~~~~~~~~~~~~~~~

The targets of the project's own checks are derived again at 833 ps. The
skew target is 10% of the period. The insertion and balance targets keep
their release 1.1 values in picoseconds, so none is looser than in release
1.1. The trees are held to them in ``func`` on the
flat block, with arrivals as defined in section *Clock tree*.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Figure
     - Corners
     - Target
   * - Lane insertion delay, mean arrival at the lane's registers from its
       clock pin
     - SS
     - at most 300 ps
   * - Block insertion delay, mean arrival at every register from the
       ``core_clk`` port
     - SS
     - at most 550 ps
   * - Mean arrival at each lane's registers less that at the top's
       ``core_clk`` registers
     - SS, FF
     - -30 to +30 ps
   * - Mean arrival at the top's ``axi_clk`` registers less that at its
       ``core_clk`` registers
     - SS, FF
     - -30 to +30 ps
   * - Skew of ``core_clk`` between registers that share a path, for setup
       and for hold
     - SS, FF
     - at most 83 ps (10% of the period)
   * - SLVT cells, each level
     -
     - at most 35% of cells
   * - Idle standard-cell power, share of full load
     -
     - at most 15%

Sign-off holds each level's port registers within 41.7 ps (5% of the period)
of its mean arrival.

Building the grade
~~~~~~~~~~~~~~~~~~

The grade has flow configurations of its own (``flow/irb_lane_1200/`` and
``flow/irb_host_1200/``), which take the settings of release 1.1 and change
only what the grade needs, constraints of its own (*Constraints*, section
*Speed grade at 1.2 GHz*), and sign-off configurations
``signoff/irb_lane_1200.toml`` and ``signoff/irb_host_1200.toml`` with their
locked limits. Its make targets are
those of release 1.1 with ``-1200`` appended (``route-lane-1200``,
``signoff-host-1200``, ``own-checks-1200``), and they build in
``build/g1200/``. ``make signoff`` rebuilds release 1.1 and then the grade.
Release 1.1 keeps its files and its build folder unchanged.

Figures from the runs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 24 20

   * - Figure
     - Target or estimate
     - Run
     - Value
   * - Arbitration throughput at saturation, untimed, headers per cycle
     - at least 3.2
     - ``make model``
     - 3.267 (3.242 to 3.281)
   * - Timed throughput at 14-cycle latency, headers per cycle
     - at least 3.2
     - ``make model``
     - 3.229 (3.205 to 3.249)
   * - Adjacency table, entries at first insert failure
     -
     - ``make model``
     - 983 IPv4 (96%), 259 IPv6 (51%)
   * - Adjacency table, share not placed at 1,024 hosts
     -
     - ``make model``
     - 2.6% IPv4, 16.5% IPv6 at 512
   * - MAC-VRF table, entries at first insert failure
     -
     - ``make model``
     - 236 (91 to 418)
   * - MAC-VRF table, share not placed at 4,096 entries
     -
     - ``make model``
     - 27.0%
   * - ``headers_per_cycle``
     - at least 3.2
     - testbench ``workload``
     - 3.279 (3.248 to 3.286, seeds 1 to 8)
   * - ``latency_cycles``
     - at most 14
     - testbench ``latency``
     - 12 (11 without a table write)
   * - Cells, ``irb_lane``
     - about 20,000
     - synthesis and layout, layout run 048
     - 9,775 synthesized, 15,374 placed
   * - Cells, ``irb_host`` own
     - about 15,000
     - synthesis and layout, layout run 072
     - 11,549 synthesized, 29,886 placed
   * - Idle ratio
     - at most 15%
     - idle-ratio script, layout runs 048 and 072
     - 9.77%

RTL freeze
----------

The RTL is frozen at commit 51474cd, whose lane and top pass sign-off's
function, logic and coverage checks in the whole runs of layout runs 037 and
047. From then on an RTL change needs a reason from a sign-off or check
report, a design review finding or a failing test, and the run record names
it. Revision A1 leaves this RTL as it stands: its changes are patches that
are applied to a copy.

Derivative with two adjacency ways
----------------------------------

The block has a cost-down derivative beside release 1.1 and the 1.2 GHz
grade. It has the function of revision A1 with ``ADJ_WAYS`` at 2, so each lane
holds 2 x ``fakeram_256x64`` and 2 x ``fakeram_256x128``, and the block 24
SRAMs with the eight banks of the top. The derivative is a separate mask
set, so the two changes of section *Revision A1 provisions* are in its RTL
rather than in spare cells. For later metal-only changes it carries its own
spare gates and spare scan flops, at least 2% of cell area at each level,
placed by the spare scripts of release 1.1. The RTL modules keep their
names. Clocks, modes, ports, pin sides, scan ports, uncertainties, OCV,
corners and the block's port delays are those of release 1.1, and so are the
targets, except for the split of the static drop.

The top's select check takes ``ADJ_WAYS`` from the package, so a ``COMMIT``
to adjacency way 2 or 3 or to pair 1 is out of range and is answered as
*Interface*, section *Responses*, states.

Floorplan with two ways
~~~~~~~~~~~~~~~~~~~~~~~

The lane is sized by the floorplan script of release 1.1 from the
derivative's first synthesis (layout run 085), whose cells, each register
counted at its scan flop's size, cover 2,001.4 um², beside 4,213.4 um² of
SRAM. The subnet pair stands at the lane's north-west corner and the
adjacency pair beside it (x = 52.5 to 98.0 um), with the logic below the
subnet pair and east of the adjacency pair. The strip under the SRAMs then
carries only the wiring to the band-side pins and is 4 um high, against 16 um
in release 1.1. The lane is as tall as the 84 um adjacency SRAMs and that
strip, in whole row pairs, and as wide as 53% utilization needs. Its core is
135.162 x 88.020 um and its die 137.322 x 90.180 um (12,384 um²).
Utilization rises to 54% after global placement and 55% after the
placement's repair.

The top's floorplan script derives the die from the lane as in release 1.1.
The height is two lanes, the 123 um band and two edge strips of 5 um,
2 x 90.180 + 123 + 10 = 313.36 um, rounded up to 313.740 um in whole row
pairs. The 1.3:1 outline sets the width at 407.916 um, so the die covers
127,980 um², 14.1% less than that of release 1.1. The lanes of a row stand
11.958 um apart, which leaves strips of about 60 um west and east of them for
the port buffers alone. The request queues, credit registers and response
multiplexers stay in the band's edge rows beside each lane's pins, and the
configuration registers stay with the AXI slave, in the fences of release 1.1
(``flow/scripts/host_regions.tcl``), because moving them into a strip would
lengthen path 1 of section *Critical paths* by 100 um or more.

IR drop with two ways
~~~~~~~~~~~~~~~~~~~~~

Both grids are fed over their whole area, so the static drop follows current
density rather than total current. With fewer macros at the same utilization
the lane's logic is 30% to 40% denser than in release 1.1, so the lane drop of
0.87% in release 1.1 would be about 1.13% to 1.23% on the same grid, and the
top's drop over the lanes rises with it. The 2.5% per rail is therefore shared
as 1.1% in the lane (7.7 mV at 0.7 V) and 1.4% in the top (9.8 mV). To keep
the lane within its share, its M5 straps over the logic stand at a pitch of
4.608 um in place of 5.4 um, about 15% closer, and the drop falls with the
square of the pitch. SRAM power for IR is planned per macro as in release 1.1.

The first routed lane (layout run 085) still read 1.03%, and its peak was not
the denser logic. It lay on the top rail of the strip under the adjacency
SRAMs, 23 um of which had no via to M5, because the core grid's straps stopped
short of the SRAM grid's halo. The derivative's lane grid therefore sets no
halo below its SRAMs (``LANE_SRAM_HALO``), so that the core straps reach that
rail, and the lane's drop fell to 0.445%. The lane's power density is 2.0 mW
per 1,000 um², 7.5% above release 1.1's, not 30% to 40%.

Building the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make sources-2way`` makes the derivative's sources in ``build/2way/src/``,
a copy of the frozen RTL, testbenches and model with A1's three patches
(``eco/a1/``), ``derivative/adj_ways.patch``, which sets ``ADJ_WAYS`` to 2
in ``irb_pkg``, and ``derivative/tb.patch`` (below). The flow configurations ``flow/irb_lane_2way/`` and
``flow/irb_host_2way/`` include those of release 1.1 and change only what is
stated here and in *Constraints*, section *Derivative with two adjacency
ways*. The sign-off configurations are ``signoff/irb_lane_2way.toml`` and
``signoff/irb_host_2way.toml`` with their locked limits. The make targets are
those of release 1.1 with ``-2way`` appended (``route-lane-2way``,
``signoff-host-2way``, ``own-checks-2way``), and they build in
``build/2way/``. ``make signoff`` rebuilds the derivative after the grade.

The flow configurations differ from release 1.1's in these settings.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Derivative
   * - Strip under the lane's SRAMs (``LANE_BAND_STRIP``)
     - 4 um, against 16 um
   * - Lane M5 strap pitch (``LANE_M5_PITCH``)
     - 4.608 um, against 5.4 um
   * - Lane SRAM grid halo (``LANE_SRAM_HALO``)
     - none below the SRAMs
   * - Threshold flavours, both levels
     - RVT, LVT and SLVT
   * - Lane after detailed routing
     - the grade's round of repair on the extracted wires
   * - Top's bounds for release 1.1's A1 taps (``A1_TAP_BOUNDS``)
     - left out, since A1 is in the RTL

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The usable load is stated as in section *Table capacity*, for a table filled
to its full size of 512 IPv4 or 256 IPv6 hosts, with the two families filled
separately. Two ways leave an entry fewer places to move to, so the first
IPv4 insert fails at about half of the table. An IPv6 host has only pair 0,
read at H(0), so it has exactly one candidate index and relocation cannot
help. A host that cannot be placed takes the miss action. Capacity is the
median of 1,000 fills of ``make model`` (target ``tables-2way``, seed 1), with
the 10th to 90th percentiles in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 34 16 26 24

   * - Figure
     - Target
     - Run
     - Value
   * - ``headers_per_cycle``
     - at least 3.2
     - testbench ``workload``
     - 3.258, headers to placed hosts alone, on the RTL in sign-off's bench
       check (``signoff_host_2way_axi_002``)
   * - ``latency_cycles``
     - at most 14
     - testbench ``latency``
     - 12 (11 without a table write), on the RTL in sign-off's bench check
   * - Adjacency table, entries at first insert failure
     -
     - ``make model``
     - 280 of 512 IPv4 (235 to 316), 19 of 256 IPv6 (8 to 34)
   * - Adjacency table, share not placed in a full table
     -
     - ``make model``
     - 16.0% IPv4 (14.65% to 17.58%), 36.7% IPv6 (34.4% to 39.1%)
   * - Cells synthesized
     -
     - synthesis, layout runs 085 and 086
     - 8,959 in the lane (4,020 registers), 11,392 in the top
   * - Static drop of the lane
     - at most 1.1%
     - sign-off power and IR
     - 0.445% at 24.9 mW (layout run 095); 1.03% in run 085, before the
       grid change below

The testbenches of both levels and the reference model are those of release
1.1 with A1's patches, compiled against the derivative's package, and one
testbench patch of the derivative's own (``derivative/tb.patch``). A1's
``multi_hit`` runs store their keys in fixed ways and pairs, and at two ways
way 2, way 3 and pair 1 do not exist. The patch takes those places from
``ADJ_WAYS`` instead, and at four ways every one of them is the way or pair
that A1's runs name. The patch also holds the ``workload`` run to uniformly
hashed traffic. At two ways some of its 72 hosts find no place, all of them
IPv6, whose single candidate index may be taken. A header to such a host
misses and sends no MAC-VRF request, so the run's lane pools take placed
hosts only, the same number from every bank, and the run prints how many
hosts it left out. At four ways every host is placed and the run is A1's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Key of the ``multi_hit`` run
     - Place
     - Four ways
     - Two ways
   * - lane bench, single IPv4 hit
     - way ``ADJ_WAYS/2``
     - way 2
     - way 1
   * - lane bench, two IPv4 hits
     - ways ``ADJ_WAYS/2-1`` and ``ADJ_WAYS-1``
     - ways 1 and 3
     - ways 0 and 1
   * - top bench, single IPv4 hit
     - way ``ADJ_WAYS/2``
     - way 2
     - way 1
   * - top bench, single IPv6 hit
     - pair ``ADJ_WAYS/2-1``
     - pair 1
     - pair 0
   * - top bench, two IPv4 hits
     - ways ``ADJ_WAYS/2-1`` and ``ADJ_WAYS-1``
     - ways 1 and 3
     - ways 0 and 1
   * - top bench, two IPv6 hits
     - pairs 0 and 1
     - pairs 0 and 1
     - left out
   * - top bench, IPv6 key with its even word alone in pair 1
     - pairs 0 and 1
     - pairs 0 and 1
     - left out
   * - top bench, plain IPv4 key
     - way 0
     - way 0
     - way 0

Two cases of the top's run cannot be built at two ways, since an IPv6 entry
fills both ways of its only index and a second copy would need a second pair.
The run prints each case that it leaves out and why. The steps that set a
lane's flag with the two-pair key (lane 2's set, the core reset and the AXI
reset) use the key in ways 0 and 1 instead, so that every expected flag value
of A1's run stands. At two ways ``MULTI_HIT`` is therefore judged for IPv4
alone, and IPv6 is judged only as a single hit that must leave it clear.

``make tb-patch-2way`` shows what the patch changes. With every table write
printed, the patched runs on A1's sources print exactly the lines of A1's own
runs (16 lines and 11 table writes in the lane bench, 35 and 27 in the top
bench, ``runs/102_multi_hit_two_ways.rst``), and a copy with one key moved to
another way differs. On the
derivative's sources each run fails with a flag that is never set, one set by
a single hit and one that a write of 1 does not clear. A second lane
testbench (``tb/irb_lane_ways_tb.sv``) checks ``MULTI_HIT`` over every
combination of the ways that the package gives. The patch joins the locked
files when the derivative is released.

AXI reset fix
-------------

The slave's response registers are cleared by the synchronized AXI reset,
which reaches them two AXI edges after ``axi_rst_n`` is sampled low. AXI
requires ``BVALID`` and ``RVALID`` low throughout a reset, so the top gates
both ports with the pin:

``s_axi_bvalid = bvalid & axi_rst_n`` and ``s_axi_rvalid = rvalid & axi_rst_n``

Both fall as the pin falls. The synchronized reset clears the registers
behind them at AXI edge A+2, while the pin is still low for a pulse of the
minimum length, so no response appears at the release. The path from the pin
to the two ports is combinational, and the pin's existing bound
(``set_max_delay`` of one AXI period with ``-ignore_clock_latency``, beside
the 850 ps output delay of the ports) times it, so the fix needs no new
exception.

Every top carries the fix: A0 and A1 of release 1.1, the 1.2 GHz grade and
the two-way derivative. The lanes are unchanged. Each of those tops is
frozen, so the fix is a patch applied to a copy of the level's sources
(``eco/axi/rtl.patch``, with the testbench run of ``eco/axi/tb.patch``) and a
script on the level's routed top (``eco/axi_host.tcl``). The script is
metal-only. For each response it takes a free spare AO22 of the top's spare
groups, connects the gate's first pair to the response's net ahead of its
buffers to the port and to the buffered pin, and leaves the second pair on
its tie. It chooses the place on the response's chain, the net of the pin's
chain and the spare that need the least wire, with the response's wires
counted in full, since an x1 inverter of the slave and the spare drive them,
and the pin's at half, since the pin's buffers drive it. No instance is added,
moved or resized, so A1 with the fix still matches A0 through V0.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Sources
     - Fixed top
     - Sign-off configuration
   * - A0
     - A0's with ``eco/axi/``, ``build/axi/a0/src``
     - ``build/axi/a0/flow``
     - ``signoff/irb_host_axi.toml``
   * - A1
     - A1's with ``eco/axi/``, ``build/axi/a1/src``
     - ``build/axi/a1/flow``
     - ``signoff/irb_host_a1_axi.toml``
   * - Grade
     - those of A0 with the fix
     - ``build/axi/1200/flow``
     - ``signoff/irb_host_1200_axi.toml``
   * - Derivative
     - the derivative's with ``eco/axi/``, ``build/axi/2way/src``
     - ``build/axi/2way/flow``
     - ``signoff/irb_host_2way_axi.toml``

``make axi-LEVEL`` (``a0``, ``a1``, ``1200`` or ``2way``) synthesizes the
fixed top for its equivalence proof and makes the fixed layout, with a link
to the level's lane beside it. ``make signoff-axi-LEVEL`` runs the level's
whole sign-off, whose frozen table holds the fixed top to the placement,
base layers, clock tree, pins and outline of the unfixed one.
``make own-checks-axi-LEVEL`` runs the own checks of both levels with the
fixed top, the spare count of the fix, the XOR against the unfixed top
through V0 and the proof of the fixed top's netlist against its RTL.
``make bench-axi-reset`` runs ``reset_axi_valid`` on the sources of A0, A1
and the derivative with the testbench patch alone, where it must fail, and
with the fix, where it must pass. ``make handoff`` hands off each fixed top
with its level's lane.
