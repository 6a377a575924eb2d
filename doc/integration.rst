Integration
===========

The block ``irb_host`` is delivered to the chip top as a hardened macro of
about 423 x 325 um in ASAP7, placed once for each of the chip's four ingress
pipelines. It contains four instances of the hardened lane ``irb_lane`` and
32 SRAMs. Its behaviour at the ports and registers is given in *Interface*,
and its design in *Specification*.

Deliverables
------------

Both revisions, A0 and the metal-only stepping A1, are delivered with the
same set of views.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Contents
     - Status
   * - GDS
     - ``irb_host`` with the four lanes and the SRAMs merged in
     - A0 built, not signed off
   * - Netlists
     - Routed Verilog of ``irb_host`` and of ``irb_lane``, with scan
       stitched
     - A0 built, not signed off
   * - SDC
     - One file for each mode, ``func`` and ``shift``
     - A0 built, not signed off
   * - LEF abstract
     - Outline, pins, obstructions and the M9 supply pins of ``irb_host``
     - A0 built, not signed off
   * - Liberty
     - Timing view of ``irb_host`` at the slow corner (SS, 0.63 V, 100 C)
       and at the fast corner (FF)
     - A0 built, not signed off
   * - SPEF
     - Parasitics of the routed ``irb_host`` and ``irb_lane``
     - A0 built, not signed off

The views are produced from a clean checkout by the hand-off target of the
Makefile (``make handoff``), which collects them in ``build/handoff/``. The A0
views exist but A0 is not signed off, and A1 has not been started. The SRAMs have timing views at the
typical corner only, so the block's Liberty is an estimate on paths that
start or end at an SRAM.

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 36 10 34

   * - Interface
     - Ports
     - Edge
     - Budget in ``func``
   * - Headers, lane K
     - ``hdrK_valid``, ``hdrK_ready``, ``hdrK_data``
     - west
     - 380 ps input and output delay on ``core_clk``
   * - Descriptors, lane K
     - ``descK_valid``, ``descK_ready``, ``descK_data``
     - east
     - 420 ps input and output delay on ``core_clk``
   * - AXI4-Lite
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
       ``s_axi_r*``
     - south
     - 850 ps input and output delay on ``axi_clk``
   * - Clocks
     - ``core_clk``, ``axi_clk``
     - south
     -
   * - Resets
     - ``core_rst_n``, ``axi_rst_n``
     - south
     - asynchronous, see *Resets* below
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - static in ``func``

In ``shift`` every port has 3.0 ns of input and output delay against the
10 ns clocks. Sign-off of the block assumes every input driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF, so the chip top's
drivers must be no weaker and its loads no larger. Widths and functions of
the ports are given in *Interface*, section *Block ports*, and exact pin
positions in the LEF abstract.

Clocks
------

``core_clk`` has a period of 943 ps (1.06 GHz) and ``axi_clk`` of 1886 ps.
``axi_clk`` is divided from ``core_clk`` outside the block, and the chip top
delivers the divided clock itself to the ``axi_clk`` pin with its rising
edges aligned to every second rising edge of ``core_clk``. Paths between the
two domains are timed as single-cycle paths of 943 ps with no synchronizer,
so any skew between the two pins counts against them. Both clocks enter at
the south edge, ``core_clk`` in the channel between lanes 2 and 3. In
``shift`` both clocks run at 10 ns.

The block is constrained with 30 ps of setup and 8 ps of hold uncertainty on
``core_clk``, and 55 ps and 8 ps on ``axi_clk`` and on the paths between the
two clocks.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous to both
clocks at the pins. Each is sampled inside the block by a two-flop
synchronizer on its own clock. A pulse must last at least 4 cycles of that
clock, with the clock running. A shorter pulse resets the whole domain or
nothing. ``test_mode`` bypasses both synchronizers, so in test the resets act
straight from the pins. What each reset does to traffic in flight, and when
the ports accept transfers again, is given in *Interface*, section *Resets*.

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
operation. In the routed A0 layouts each lane chain holds 405 to 421 flops
and each top chain 365 to 387 (scan shift check on layout runs 037 and 047).
The kit's scan flop has only an inverted output, so a chain's polarity follows
the number of its flops and inverters: every top chain inverts, and of the
lane's chains the even-numbered ones invert and the odd-numbered ones do not.

Power
-----

The supply pins of the block are its M9 straps, VDD and VSS, on which the
chip top lands its own grid. M8 and M9 inside the block form a mesh down to
M7 straps over the whole die, which feed the lanes' own M6 supply pins.

The static IR drop of the block is at most 2.5% per rail from its M9 pins to
any cell, shared as 1.5% in the top and 1.0% in the lanes. The drop of the
chip's own grid up to these pins adds to it, so the chip budget must leave
2.5% for the block. On the ``workload`` run at the typical corner the block
takes 181.4 mW, 31.8 mW in each lane, and the drop reads 0.84% on VDD and
0.76% on VSS in the top (sign-off of layout run 047) and 0.70% in the lane
(sign-off of layout run 037).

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
A0, and no instance is added, moved or resized. Ports, pin positions,
outline and supply pins are unchanged, so A1 replaces A0 in the chip top
without other changes. Two behaviours differ at the registers and ports, and
both are given in *Interface*: a MAC-VRF miss of a host whose adjacency entry
has ``no_flood`` set is trapped (``TRAP_MISS``) in place of flooded, and
bit 3 of each ``STATUSK`` register is the sticky ``MULTI_HIT`` flag in place
of a reserved 0.
