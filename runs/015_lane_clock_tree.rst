Runs 014 and 015: the lane's clock tree
=======================================

Run 014 placed the lane of RTL 83ddcce again with both corners loaded (setup
repaired at the slow corner, hold at the fast one, ``HOLD_SLACK_MARGIN`` of
10 ps): +8.5 ps at detailed placement. Run 015 built its tree in a series of
trials on that placement, each the flow's clock tree stage with the post-tree
repair, read at the slow corner on placement parasitics. The trials ran in
the build folder's scratch area; the hooks that came out of them are
``flow/scripts/sram_clock_attach.tcl`` and the tree settings of
``flow/irb_lane/config.mk``.

Cause of the skew of run 011
----------------------------

The stock tree itself is even: the tree builder reports 239 to 262 ps of
latency at the registers, 22 ps of skew. The 236 ps of run 011 come from two
kinds of sink that the builder does not balance against the registers.

The SRAM clock pins were hung on the leaf whose buffer stood nearest to the
macro's origin, its lower left corner. The clock pin lies at the top of the
pin edge, 84 um higher, so each SRAM was clocked through up to 80 um of leaf
wire, 148 ps of it at the fast corner with a slew of 339 ps at the pin::

     3   67.44   77.81   27.04  142.05 ^ clkbuf_leaf_19_core_clk/Y (BUFx4_ASAP7_75t_R)
                339.04  148.42  290.48 ^ u_lookup.g_way[3].u_adjacency.u_macro/clk (fakeram_256x128)

The SRAMs then arrived 120 to 200 ps after the registers, and hold repair ran
out of buffers on their write data (-102 ps left, 3,075 buffers). The hook now
measures from the pin, gives each SRAM clock a buffer of its own beside the
pin, and tries the twelve tree nets that a wire model ranks nearest to an aim
of 40 ps ahead of the registers' mean, keeping the one whose timed arrival
comes nearest.

The clock gates of the pipeline stages stand below the root, as planned, and
each is clocked ahead of its registers by the depth of its own branch. The
gate of the output skid buffer drove 183 registers spread over 100 x 40 um,
through a BUFx8 and six leaf buffers: its clock pin came at 121 ps, its
registers at 260 ps. Its enable came from ``desc_ready``, whose 730 ps budget
counts from the registers' mean arrival, and the gate's enable setup is 70 ps
at the slow corner::

                        730.00  993.04 ^ input external delay
      41.29 1060.58 ^ _10549_/Y (OA21x2_ASAP7_75t_L)
      48.92 1040.86 ^ clkbuf_leaf_4_core_clk/Y (BUFx12f_ASAP7_75t_R)
                 25.01    2.50 1043.36 ^ u_output.u_head_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
                        -70.25  943.11   library setup time
                               -122.01   slack (VIOLATED)

No tree can place such a gate at its registers' arrival: the branch below it
is at least its own delay and one buffer level. The RTL has since taken
``desc_ready`` off the output gates (2bbfddc) and split the input slot gates
into groups of 27 flops (d6c6aae); run 029 has the result.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers (ps)
     - Gates (ps)
     - SRAMs (ps)
     - WNS (ps)
     - Hold
   * - stock tree, SRAMs on the leaf nearest the origin
     - 251 to 324
     - 65 to 148
     - 381 to 465
     - -122.0, 4 ends
     - -102 ps left after 3,075 buffers
   * - SRAM pins on their own buffer, fed by distance
     - 271 to 297
     - 80 to 170
     - 242 to 248
     - -121.1, 4 ends
     - met with 2,175 buffers
   * - the port-driven gates as tree leaves
     - 1,075 to 1,307
     -
     -
     - -964.0
     - slews of 2,575 ps behind ICGx1
   * - those gates copied per 16 registers, as leaves
     - 303 to 399
     - 168 to 284
     - 231 to 347
     - -173.2, 134 ends
     - slews of 268 ps at registers

The tree builder's own gate cloning and its waiting for late inputs changed
nothing on this netlist. The leaf trials were dropped and their script
removed.

Targets and measured
--------------------

The lane's tree aims at 30 ps of skew between registers, an insertion delay
of at most 270 ps at the slow corner, and SRAM clocks up to 40 ps ahead of
the registers' mean. In run 029, the routed lane of RTL d6c6aae, the builder
reported 243.0 to 260.7 ps and 17.7 ps of skew, and the SRAMs came at 219 to
243 ps against a register mean of 262 ps. After the repairs and routing the
extracted register arrivals spread wider, because setup repair moves a few
leaves for near misses:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register arrival (ps)
     - Mean (ps)
     - Spread (ps)
   * - slow
     - 253.8 to 299.9
     - 272.3
     - 46.1
   * - fast
     - 112.6 to 131.6
     - 121.4
     - 19.0

Sign-off's clock check, which holds the port registers to their mean, passed
on run 023 and run 029.
