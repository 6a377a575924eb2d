Integration
===========

The block ``irb_host`` is delivered to the chip top as a hardened macro of
440.208 x 338.580 um in ASAP7, placed once for each of the chip's four ingress
pipelines. It contains four instances of the hardened lane ``irb_lane``, each
175.338 x 102.6 um, and 32 SRAMs. Both outlines are those of the routed DEF of
layout runs 072 (top) and 048 (lane), and revision A1 keeps them. The
behaviour at the ports and registers is given in *Interface*, and the design
in *Specification*.

Deliverables
------------

Both revisions, A0 and the metal-only stepping A1, are delivered as the same
set of files, each revision in a folder of its own. Every delivered top
carries the AXI reset fix (*Specification*, section *AXI reset fix*), a
metal-only change of two spare gates on the routed top. ``make handoff``
writes ``build/handoff/A0/`` from A0's lane and A0's fixed top in
``build/axi/a0/flow/``, and ``build/handoff/A1/`` from the A1 lane and A1's
fixed top in ``build/axi/a1/flow/``. Each folder ends with ``SHA256SUMS``,
which is written only after every SDC in the folder has passed its check.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - Files
     - Contents
   * - GDS
     - ``irb_host.gds``, ``irb_lane.gds``
     - Routed layout, the top with the four lanes merged in. The SRAMs are
       empty cells under the kit's macro names, because the kit gives them no
       layout.
   * - LEF abstract
     - ``irb_host.lef``, ``irb_lane.lef``
     - Outline, signal pins, supply pins, and obstructions on every layer
   * - Liberty
     - ``irb_host_slow.lib``, ``irb_host_typical.lib``,
       ``irb_host_fast.lib``, and the same three of ``irb_lane``
     - Timing views at SS (0.63 V, 100 C), TT and FF, each written in a
       session with that corner alone loaded
   * - Netlists
     - ``irb_host.v``, ``irb_lane.v``
     - Routed Verilog with scan stitched. The top instantiates the lanes and
       the SRAMs as cells.
   * - SPEF
     - ``irb_host.spef``, ``irb_lane.spef``
     - Parasitics extracted from each routed level. The top's file holds the
       top's own nets.
   * - SDC
     - ``irb_host_func.sdc``, ``irb_host_shift.sdc``, ``irb_lane_func.sdc``,
       ``irb_lane_shift.sdc``
     - Constraints of each level in each mode, see below

Whether a revision is signed off depends on the sign-off runs of the layouts
that its folder is built from (see the README). The SRAMs have timing views at
the typical corner only, so the arcs of the block's Liberty that start or end
at an SRAM are estimates.

Delivered constraints
~~~~~~~~~~~~~~~~~~~~~

The constraints in ``constraints/`` count the port delays from the mean clock
arrival at the registers through a helper of the sign-off command, which they
source, and hold the test pins at 0 only when the sign-off mode is set in the
environment. The chip top gets each level and mode in a form that stands alone
instead. It is written from the routed database with its parasitics, at the
slow and the fast corner together, with the test pins held at 0 in ``func`` as
sign-off holds them (``flow/scripts/handoff_sdc.tcl``). Every number is
resolved, and each port delay names the clock pin of the register nearest to
the mean arrival with ``-reference_pin``, so the file is read with the level's
routed netlist linked. The driving cell is named without a library, so that a
session at any corner finds it.

``make handoff`` checks each file before it writes the checksums
(``checks/sdc_alone.sh``). The file must not source a file, read the
environment or name a file outside its folder, and a new timer session at the
slow corner and another at the fast corner must read it without error, with
the kit's Liberty, the folder's netlist and, at the top, the folder's lane
Liberty, every object query of the file finding something. All eight files
passed in the build of both folders from layout runs 048 and 072 and their
A1 layouts.

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 12 28

   * - Interface
     - Ports
     - Pins
     - Edge
     - Budget in ``func``
   * - Headers
     - ``hdrK_valid``, ``hdrK_ready``, ``hdrK_data``
     - 808
     - west
     - 380 ps input and output delay on ``core_clk``
   * - Descriptors
     - ``descK_valid``, ``descK_ready``, ``descK_data``
     - 728
     - east
     - 420 ps input and output delay on ``core_clk``
   * - AXI4-Lite
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
       ``s_axi_r*``
     - 106
     - south
     - 850 ps input and output delay on ``axi_clk``
   * - Clocks
     - ``core_clk``, ``axi_clk``
     - 2
     - south
     -
   * - Resets
     - ``core_rst_n``, ``axi_rst_n``
     - 2
     - south
     - asynchronous, see *Resets* below
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 102
     - south
     - 50 ps input and output delay, held at 0 (``scan_en``,
       ``test_mode``)

The pins lie at these places in layout run 072, measured from the lower left
corner of the outline (DEF of the top). Header and descriptor pins are on M4,
with some handshake pins on M6, and the south pins on M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Place
   * - ``hdr0_*``, ``hdr1_*``
     - west edge, y = 231.9 to 254.9 um and 211.9 to 231.0 um
   * - ``hdr2_*``, ``hdr3_*``
     - west edge, y = 83.7 to 107.0 um and 107.7 to 126.8 um
   * - ``desc0_*``, ``desc1_*``
     - east edge, y = 213.8 to 231.0 um and 231.8 to 254.9 um
   * - ``desc2_*``, ``desc3_*``
     - east edge, y = 107.7 to 124.9 um and 83.7 to 106.8 um
   * - AXI4-Lite
     - south edge, x = 102.4 to 111.6 um
   * - ``scan_in``, ``scan_out`` of lanes 0 and 2 (bits 0 to 9 and 20 to
       29) and of the top's chains 40 to 44 and 49
     - south edge, x = 123.3 to 129.8 um
   * - ``axi_clk``, ``axi_rst_n``, ``core_rst_n``, ``scan_en``,
       ``test_mode``, ``core_clk``
     - south edge, x = 214.9 to 215.1 um and 219.2 um
   * - ``scan_in``, ``scan_out`` of lanes 1 and 3 (bits 10 to 19 and 30 to
       39) and of the top's chains 45 to 48
     - south edge, x = 308.3 to 312.8 um

Which of the top's chains end on the west or the east group follows from
where their flops are placed, so it can change with the layout, and the
chip top should take the groups from the LEF abstract of the release.

In ``shift`` every port has 3.0 ns of input and output delay against the
10 ns clocks. Sign-off of the block assumes every input, clocks included,
driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF, in both
modes, so the chip top's drivers must be no weaker and its loads no larger.
Widths and functions of the ports are given in *Interface*, section *Block
ports*, and the exact pin shapes in the LEF abstract.

Clocks
------

``core_clk`` has a period of 943 ps (1.06 GHz) and ``axi_clk`` of 1886 ps.
``axi_clk`` is divided from ``core_clk`` outside the block, and the chip top
delivers the divided clock itself to the ``axi_clk`` pin with its rising
edges aligned to every second rising edge of ``core_clk``. The two clocks are
synchronous. Paths between them are timed as single-cycle paths of 943 ps
with no synchronizer. Both clocks enter at the south edge, in the channel
between lanes 2 and 3. In ``shift`` both clocks run at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 943 ps
     - 30 ps
     - 8 ps
   * - ``axi_clk``
     - 1886 ps
     - 55 ps
     - 8 ps
   * - Between the two
     -
     - 55 ps
     - 8 ps

The constraints create each clock at its own pin with its first rising edge at
time 0 and no latency, so the block assumes no skew between the two pins: an
``axi_clk`` edge reaches its pin together with the ``core_clk`` edge that it
coincides with. Skew between the pins and the jitter of both clocks must fit
within the uncertainty between the two clocks, so the hold figure bounds the
skew at 8 ps in either direction, less the jitter. The paths between the
domains lie inside the block, and its Liberty does not show them. A chip top
that cannot hold the two pins within that bound must time the block flat, from
its netlists, SPEF and SDC, with the skew as latency on one clock.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous to both
clocks at the pins. Each is sampled inside the block by a two-flop
synchronizer on its own clock. A pulse must last at least 4 cycles of that
clock, with the clock running. A shorter pulse resets the whole domain or
nothing. In ``func`` the wire from each pin to its synchronizer is bounded by
one period of its clock (943 ps and 1886 ps) and has no hold check, so the
chip top may drive the resets from any clock or from none. ``test_mode``
bypasses both synchronizers, so in test the resets act straight from the pins
and are timed as inputs on their clocks. ``s_axi_bvalid`` and
``s_axi_rvalid`` are gated with ``axi_rst_n`` and fall with it, through a path
that the same bound covers. What each reset does to traffic in
flight, and when the ports accept transfers again, is given in *Interface*,
section *Resets*.

Scan
----

The block has 50 scan chains, each on one clock with at most 500 flops, and
none crossing a lane boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops
   * - ``scan_in[10K+9:10K]`` to ``scan_out[10K+9:10K]``, lane K
     - ``core_clk``
     - lane K
   * - ``scan_in[48:40]`` to ``scan_out[48:40]``
     - ``core_clk``
     - top
   * - ``scan_in[49]`` to ``scan_out[49]``
     - ``axi_clk``
     - top, AXI slave

Shift is entered with ``scan_en`` and ``test_mode`` at 1, which opens every
clock gate and bypasses the reset synchronizers. Both are 0 in functional
operation. In the chain tables traced from the routed netlists of layout runs
048 and 068 each lane chain holds 405 to 413 flops and each top chain 365 to
387, and in layout run 072 no top chain holds more than 387 (floorplan
check). The kit's scan flop has only an inverted output, so a chain's polarity
follows the number of its flops and inverters: every top chain inverts, and
of the lane's chains the even-numbered ones invert and the odd-numbered ones
do not. Revision A1 takes the flag of change b from a spare flop that stays on
its chain, so the chains are the same in both revisions.

Power
-----

The supply pins of the block are its M9 straps, on which the chip top lands
its own grid. M8 and M9 inside the block form a mesh down to M7 straps over
the whole die, which feed the lanes' M6 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Level
     - Pins
     - Shapes (LEF abstract)
   * - ``irb_host``
     - ``VDD``, ``VSS``
     - 42 vertical M9 straps each, 1.6 um wide at a pitch of 10.8 um over the
       full height, ``VSS`` from x = 1.2 um and ``VDD`` from x = 3.8 um
   * - ``irb_lane``
     - ``VDD``, ``VSS``
     - 20 horizontal M6 straps each, 0.288 um wide at a pitch of 5.4 um,
       from x = 1.08 to 174.258 um

The static IR drop of the block is at most 2.5% per rail from its M9 pins to
any cell, 17.5 mV at the nominal 0.7 V. It is shared out between the levels,
whose drops add. The drop of the chip's own grid up to the M9 pins adds to
the block's, so the chip budget must leave the whole 2.5% to the block.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Part of the path
     - Share
     - At 0.7 V
     - Sign-off figure
   * - Top, M9 pins to its cells and to the lane pins
     - 1.5%
     - 10.5 mV
     - 1.02% on ``VDD``, 1.05% on ``VSS`` (layout run 072)
   * - Lane, M6 pins to its cells
     - 1.0%
     - 7.0 mV
     - 0.87% on ``VDD``, 0.55% on ``VSS`` (layout run 048)

Each rail carries the block's whole current, into ``VDD`` and out of
``VSS``. On the ``workload`` run at the typical corner the block takes
187.5 mW (sign-off of layout run 072), about 268 mA per rail at 0.7 V, of
which each lane takes 33.5 mW on the lane's own workload of one header per
cycle (sign-off of layout run 048), about 48 mA. The
SRAMs enter these figures with the power that the specification plans for
them, so the figures are estimates. The figures of the layouts in the
hand-off folders come with their sign-off runs (see the README).

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Use inside the block
   * - M1 to M6
     - Lane cells and grid, with lane signals on M2 to M6
   * - M2 to M7
     - Top signals, over a lane on M7 only
   * - M7
     - Top straps landing on the lanes' supply pins
   * - M8 and M9
     - Power mesh, with the block's supply pins on M9

No layer is left free over the block, so chip wires must route around it.

Revision A1
-----------

A1 is a metal-only stepping of A0. Every layer through V0 is the same as in
A0, and no instance is added, moved or resized. The block's ports, pin
positions, outline and supply pins are unchanged, so A1 takes the place of A0
in the chip top without a change to the floorplan. Two behaviours differ, and
*Interface* gives both in full.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port or register
     - A0
     - A1
   * - ``descK_data`` action of a MAC-VRF miss whose adjacency entry has
       ``no_flood`` set
     - ``FLOOD`` (2)
     - ``TRAP_MISS`` (3), with ``egress`` 0
   * - ``STATUSK`` bit 3
     - reserved, reads 0
     - ``MULTI_HIT``, set when two or more adjacency ways or pairs hit one
       header, cleared by writing 1
   * - Lane port ``cfg_status[3]``
     - tied to 0
     - the flag register, through a buffer
   * - Lane port ``mrsp_action``
     - 0 to 2
     - 0 to 3

The files of the two folders, built from layout runs 048 and 072 and their A1
layouts, compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - A1 against A0
   * - LEF
     - The same, byte for byte, at both levels.
   * - GDS
     - Different at both levels in the metal and via layers that carry the
       rewired nets. The layers through V0 are compared with A0 by the XOR
       check of A1 (see the README for its run).
   * - Netlists
     - In the lane, eight spare gates and one spare flop make the flag, and
       ``cfg_status[3]`` is driven through a buffer freed from A0 in place of
       its tie cell. At the top, the data input of
       ``response_action[0]`` at each of the eight banks comes from a spare
       AO22.
   * - SPEF
     - Extracted again for both levels.
   * - Liberty
     - The lane's ``cfg_status[3]`` gains a clock-to-output arc, which A0
       lacks because the pin is tied. The other arcs of both levels move with
       the new extraction, most of them by under 1 ps.
   * - SDC
     - The lane's the same, byte for byte. The top's differ only in the
       register whose clock pin the port delays take as their reference,
       which is chosen on each revision's routed layout (layout run 072 and
       its A1 build).

For A1 the chip top must take every view but the LEF again and check again:

- DRC and LVS of the chip with the A1 GDS and netlists, and the comparison of
  the layers through V0 with A0, since the masks below M1 are reused.
- Timing with the A1 Liberty at each corner, or flat with the A1 netlists,
  SPEF and SDC.
- The chip's simulations and software with the two behaviours above: the CPU
  path must take ``TRAP_MISS`` descriptors, and software may read and clear
  ``MULTI_HIT``.

The sign-off of A1, its XOR against A0 and its equivalence with the patched
RTL are recorded with their runs (see the README).

Speed grade at 1.2 GHz
----------------------

The block is also delivered as a speed grade at 1.2 GHz, beside release 1.1.
The grade has the same function and the same cycle behaviour at every port,
and is built from the same RTL as revision A0. Its ports, pin sides, block
outline (440.208 x 338.580 um) and supply straps are those of release 1.1,
because its layouts are made by the same floorplan scripts. The lane is sized
by those scripts from its own netlist, so the grade's lane is 175.23 um wide
where release 1.1's is 175.338 um, and the lane pins and the top's channels
move by a fraction of a micron. The chip top reads the grade's own LEF. The
port budgets of section *Ports by edge* and the drivers and loads that
sign-off assumes are unchanged.

``axi_clk`` is divided by two from ``core_clk`` outside the block with its
rising edges aligned, as in release 1.1. Paths between the two clocks are
timed as single-cycle paths of 833 ps, with the uncertainties of section
*Clocks*. In ``shift`` both clocks run at 10 ns. The grade differs from
release 1.1 as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - Grade
   * - ``core_clk`` and ``axi_clk`` in ``func``
     - 943 ps and 1886 ps
     - 833 ps and 1666 ps
   * - Bounds on the wires from the reset pins to their synchronizers
     - 943 ps and 1886 ps
     - 833 ps and 1666 ps
   * - Minimum input delay counted at the lane's pins
     - 0
     - 60 ps at ``hdr_valid`` and ``hdr_data`` in both modes, 15 ps at
       ``desc_ready`` in ``func``, held at the top by the lane's timing
       views
   * - Threshold flavours
     - RVT and LVT
     - RVT, LVT and SLVT
   * - Timing views and netlists
     - from the layouts of release 1.1
     - from the grade's layouts, timed at its periods

These minimum delays lie inside the block, between the top's cells and the
lane's pins, and ask nothing of the chip top.

``make handoff`` also writes ``build/handoff/1200/`` from the grade's routed
lane in ``build/g1200/flow/`` and its fixed top in ``build/axi/1200/flow/``. The folder holds the views of section
*Deliverables* under the same names: GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF, and a stand-alone SDC for each level and mode, checked as in
section *Delivered constraints* before ``SHA256SUMS`` is written. A chip top
that uses the grade takes every view from this folder.

The 2.5% static drop per rail is shared out between the levels of the grade
as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the path
     - Share
     - At 0.7 V
   * - Top, M9 pins to its cells and to the lane pins
     - 1.35%
     - 9.45 mV
   * - Lane, M6 pins to its cells
     - 1.15%
     - 8.05 mV

Derivative with two adjacency ways
----------------------------------

The block is also delivered as a derivative with two adjacency ways, beside
release 1.1 and the 1.2 GHz grade. It has the function of revision A1 (section
*Revision A1*), a smaller outline, and the ports, pin sides and port groups of
release 1.1. The port budgets of section *Ports by edge*, the clocks, resets
and scan chains, the routing layers, and the drivers and loads that sign-off
assumes are unchanged. The derivative is a separate mask set, and the chip
top takes every view of it from the derivative's folder (below).

The pins lie at these places in the derivative's routed top, measured from
the lower left corner of the outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Place
   * - ``hdr0_*``, ``hdr1_*``
     - west edge, y = 219.4 to 238.7 um and 199.4 to 218.5 um
   * - ``hdr2_*``, ``hdr3_*``
     - west edge, y = 75.2 to 94.5 um and 95.2 to 114.3 um
   * - ``desc0_*``, ``desc1_*``
     - east edge, y = 201.3 to 218.5 um and 221.1 to 242.5 um
   * - ``desc2_*``, ``desc3_*``
     - east edge, y = 95.2 to 112.4 um and 71.2 to 92.7 um
   * - AXI4-Lite
     - south edge, x = 97.7 to 104.1 um
   * - ``scan_in``, ``scan_out`` of lanes 0 and 2 and of the top's chains
       40 to 44 and 49
     - south edge, x = 124.8 to 129.7 um
   * - ``axi_clk``, ``axi_rst_n``, ``core_rst_n``, ``scan_en``,
       ``test_mode``, ``core_clk``
     - south edge, x = 199.1 to 199.3 um and 203.0 um
   * - ``scan_in``, ``scan_out`` of lanes 1 and 3 and of the top's chains
       45 to 48
     - south edge, x = 285.6 to 291.6 um

The derivative differs from release 1.1 as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - Derivative
   * - Outline of the block and of a lane
     - 440.208 x 338.580 um and 175.338 x 102.6 um
     - 407.916 x 313.740 um and 137.322 x 90.180 um
   * - Adjacency ways (``ADJ_WAYS``) and SRAMs in the block
     - 4 and 32
     - 2 and 24
   * - Function of revision A1
     - rewired spare cells of A0
     - in the RTL
   * - ``COMMIT`` to adjacency way 2 or 3 or to pair 1
     - written to the table
     - answered with ``SLVERR`` (*Interface*, section *Responses*)
   * - Spare cells for metal-only changes
     - those of A0, in part used by A1
     - its own, at least 2% of cell area at each level
   * - Static drop, top and lane
     - 1.5% and 1.0%
     - 1.4% (9.8 mV) and 1.1% (7.7 mV)
   * - Threshold flavours
     - RVT and LVT
     - RVT, LVT and SLVT

The static drops of the derivative in sign-off are 0.445% on VDD and 0.402% on VSS in the lane at 24.95 mW, and 0.949% and 0.933% in the top with each lane at that power (153.1 mW in all), 1.394% and 1.335% for the block by sum (layout runs 095 and 096). The block's
limit per rail is that of section *Power*, and the chip budget must still
leave all of it to the block.

The adjacency table holds far fewer hosts. With uniformly hashed hosts the
first IPv4 insert fails after about 280 of 512 hosts, and about 16% of 512
cannot be placed. IPv6 has a single candidate index in this part, because a
lane of two ways has only one pair, so far fewer IPv6 hosts fit. The first
IPv6 insert fails after about 20 hosts, and about 37% of 256 cannot be
placed. A host that cannot be placed takes the miss action. The chip's table
software must plan on these loads and keep ``SELECT`` within the two ways and
the one pair. The figures and their runs are given in *Specification*,
section *Derivative with two adjacency ways*.

``make handoff`` also writes ``build/handoff/2way/`` from the derivative's
routed lane in ``build/2way/flow/`` and its fixed top in
``build/axi/2way/flow/``. The folder holds the views of section
*Deliverables* under the same names, and each stand-alone SDC is checked as
in section *Delivered constraints* before ``SHA256SUMS`` is written.

Both derivative levels are signed off. Their testbenches are release 1.1's
with A1's patches and the derivative's own patch, which places the keys of
the multi-hit runs within the two ways. Because a lane of two ways has one
pair, no IPv6 key can hit twice, so ``MULTI_HIT`` is set by IPv4 keys
alone in this part.
