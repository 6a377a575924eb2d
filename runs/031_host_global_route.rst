Runs 024 to 031: the top's clock tree and global route
=======================================================

From run 024 on, the top reads the views of the routed lane. Its layout went
through the clock tree and global route for the first time, and each run
below changed one cause.

Clock tree
----------

In run 024 the core tree reached its registers between 225 and 852 ps. The
fences that hold each bank pair's and each lane queue's logic also held off
the tree builder's buffers, which legalization then pushed out of the fences.
The fences have done their work once the cells are placed, so
``flow/scripts/host_tree_prepare.tcl`` lifts them before the tree is built
(run 026). The builder balances the lanes' clock pins by the insertion delay
of their timing views (``max_clock_tree_path``, about 300 ps at the slow
corner), so lane and top registers see the same arrival:

.. list-table::
   :header-rows: 1

   * - Sinks, slow corner, run 027
     - Clock arrival (ps)
   * - lane clock pins
     - 221 to 231, about 300 ps inside the lane
   * - bank and queue registers
     - 505 to 560
   * - configuration and reset registers
     - 505 to 563
   * - bank SRAMs, on their own buffers
     - 454 to 496
   * - AXI slave registers (``axi_clk``)
     - 270 to 338

``axi_clk`` shares its rising edges with ``core_clk``, but its tree was built
for its own registers alone and reached them about 250 ps earlier. Every path
between the two clocks then took that skew, and hold repair spent 3,565
buffers. ``flow/scripts/host_tree_finish.tcl`` pads the axi trunk at its port
until the two means meet; in run 031 eight BUFx4 left ``axi_clk`` 14 ps ahead,
and hold repair after the tree needed 1,373 buffers.

Placement repair
----------------

With the routed lane's views, timing before the tree shows each lane's clock
pin 160 ps early, the lane's minimum tree path, while the lane's arcs already
count its tree. The setup repair that run 009 had added after detailed
placement chased those paths through 38,000 resizes, up to -508 ps on the
configuration writes to ``u_lane1``, which met by +308 ps once the tree was
built. That repair is gone; setup and hold are repaired after the tree.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over capacity
     - Tightest area
   * - 024
     - first route
     - 14,939
     - 140%
   * - 026
     - fences lifted before the tree; the repair after the route added
       17,101 buffers on 12,936 nets and the route stopped (GRT-0232)
     - 752 before that repair
     - 135%
   * - 027
     - no repair after the route; bank pin channels of 14 um, not 10
     - 300
     - 123%
   * - 028
     - stopped at the floorplan: the RTL now names the lanes ``u_lane0`` to
       ``u_lane3``, and the queue fences looked for ``gen_lane[K]`` under the
       lane's own name; lane ``u_laneK`` now takes ``gen_lane[K]``
     -
     -
   * - 029
     - band 123 um tall, not 115; die 440.2 x 338.6 um
     - 188
     - 121%
   * - 030
     - M6 straps in the band at 10.8 um, not 5.4
     - 51
     - 121%
   * - 031
     - configuration and AXI slave fenced in the gap between the inner
       pairs
     - 0
     - 119%

The repair after global route buffers every net into or over a lane or a
bank against crosstalk, which no limit of the specification asks for::

  [INFO RSZ-9972] Found 10487 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 17101 buffers in 12936 nets.

so the top skips it (``SKIP_INCREMENTAL_REPAIR``) and is repaired after the
tree, on placement parasitics. The congestion map of run 030 showed the
lower halves of the four inner banks and the rows along the band's south
edge over their tracks, where the configuration's table writes to all banks
and lanes left the south centre along the same rows as the south lanes'
queues. In run 031 they leave from the band's middle. The band grew by 8 um
and the die by 10.5 x 8.1 um over the plan's derivation, which counted only
the wires that cross the band's centre.

``doc/images/irb_host_congestion.png`` is the map of the global route of
run 033, the route that the top was detailed-routed on: each gcell coloured by
its wires over its tracks on its fullest layer, green under 50%, yellow at
80%, red at 100% and over, with the macros outlined in white. It counts a
gcell's tracks without the straps or the router's reserve, and a wire in every
gcell that its segment touches, so it reads fuller than the router, which
found no overflow: 224 gcells read over 100%, most along the configuration
fence in the middle of the band.
