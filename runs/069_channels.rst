Layout runs 069 to 071: channels of 12 um
=========================================

Release 1.0 widened the channels between the lanes of a row to 13.974 um to
clear the top's global route at the channel mouth between lanes 2 and 3. The
specification's outline allows at most 12 um. Runs 069 to 071 put the
channels back to 11.958 um (the macro placer's 48 nm grid) and took away the
load at its cause. The lane is layout run 048 again, byte for byte (DEF,
LEF and Liberty). Each run was built from the committed inputs of the run
before it with the changes named, and judged at global route and then to
GDS.

The mouth
---------

``make mouth-host`` counts the nets whose global route guides on M3, M5 or
M7 cross the lanes' band edge inside each channel, each buffered segment
apart, and names them by the ends of their repeater chains. On release 1.0
(run 068, from its routed DEF)::

  south mouth: channel 213.114 to 227.088 um (13.974 um) at y 107.640 um, 607 nets
      202 u_lane3 header
      183 u_lane2 descriptor
      121 AXI
       93 scan

The AXI slave sat in the band directly above that channel, with the AXI
ports at 0.36 to 0.48 of the die width and the scan ports at 0.52 to 0.64,
all within about 50 um of the channel's foot. A route up the channel was as
short as one over a lane on M7, and the router took the channel. The north
mouth, with no south-edge wires, carried 388 nets and never overflowed at
12 um, so the turning wires alone fit.

Changes
-------

Run 069 made every change that these counts call for, in one run:

- channels of at most 12 um (``flow/scripts/host_macros.tcl``)
- the configuration and AXI slave fence in the gap between the two western
  bank pairs, over lane 2, rather than between the inner pairs
- the AXI ports at 0.18 to 0.27 of the width, under that fence; the scan
  ports of lanes 0 and 2 with the top's chains 40 to 44 at 0.28 to 0.32,
  beside lane 2's scan pins; those of lanes 1 and 3 with chains 45 to 49 at
  0.70 to 0.74, beside lane 3's; clocks, resets and test controls at the
  channel's foot as before (``flow/scripts/host_south_pins.tcl``)
- the south strip blocked for cells but within 5 um of each port group, so
  that the port buffers stand under their pins

The lanes' header and descriptor pins on their band edges were not moved:
with the AXI and scan wires gone, the south mouth carries what the north
mouth carries.

Run 070 added a bound in the layout flow on each lane's ``cfg_status[3]``
wire (below). Run 071 left the lanes out of the tree stage's balance pads
and put each of the top's chains in the group on the side of its end flops.

Results
-------

Sign-off figures are from runs of slack, electrical and clocks alone.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 068 (release 1.0)
     - Run 069
     - Run 070
     - Run 071
   * - Channels
     - 13.974 um
     - 11.958 um
     - 11.958 um
     - 11.958 um
   * - Nets across the south and north mouths
     - 607, 388
     - 412, 389
     - not counted
     - 407, 391
   * - Global route overflow
     - none
     - none
     - none
     - none
   * - Detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - A0 setup at SS, hold at FF
     - +10.2 ps, +12.0 ps
     - +13.5 ps, +10.9 ps
     - +9.5 ps, +10.5 ps
     - +14.7 ps, +9.0 ps
   * - A1 setup at SS, hold at FF
     - +10.2 ps, +12.0 ps
     - -53.9 ps, +10.9 ps
     - +10.2 ps, +10.6 ps
     - +14.9 ps, +9.0 ps
   * - Own clock tree check: lanes at SS, skew
     - -6.5 to +2.6 ps, 42.9 ps
     - +21.1 to +30.8 ps (missed), 75.1 ps
     - +19.9 to +29.3 ps, 72.1 ps
     - -6.0 ps at worst, 43.1 ps
   * - Own checks passing
     - 15 of 15
     - 14 of 15
     - 15 of 15
     - 15 of 15

Each global route needed its extra iterations: run 069 still had 2 tracks
over at the 20th and none at the end. The fullest gcell lies at bank 5's pins
(120 to 122% of what detailed routing can fill, 119% in release 1.0).

The A1 status read (run 069)
----------------------------

With the AXI slave over lane 2 the status read from lanes 1 and 3 runs up to
about 280 um. A1 missed setup on it::

  fail setup/func/SS: -0.05394 ns (at least 0), u_lane1/cfg_status[3] to
  u_axi_slave.s_axi_rdata[3]$_DFF_P_/D; 1 of 11706 endpoints miss

The A0 lane view gives ``cfg_status[3]`` no arc, so A0 left that wire
untimed, with slew repair alone: five buffers and 519 ps from the lane's pin
to the register, where bit 2 of the same lane took 479 ps and kept 65 ps.
The flag also leaves the A1 lane 562 ps after its clock pin, against 489 ps
for bit 2, because of the long first wire. From the tree stage on, the top's
layout flow now holds each lane's bit 3 wire and the read multiplexer to
400 ps (``flow/scripts/a1_tap_margin.tcl``, *Constraints*). In run 070 the
A1 read of bit 3 kept +123.0 ps and in run 071 +236.5 ps.

Lane clock balance (runs 069 and 070)
-------------------------------------

The gate of the configuration payload, now in the west gap, was the latest
group at the tree stage (526.4 ps in run 069, against 508.9 ps for the
latest group in release 1.0), so the aim of the balance pads rose to
524.3 ps and whole pads went on the lane pins. Routed, the lanes ended 20 to
31 ps behind the top's registers, and the routed repair pads only an early
lane. Run 071 counts the lanes towards the aim but pads none of them at the
tree stage; the routed repair then found them 7.8 to 11.3 ps ahead and added
no pad, since none was a whole pad early.

Layout run 072 is the top that ``make signoff`` built from the committed
inputs of run 071, byte for byte the same DEF and global route. The layout
picture and congestion map in ``doc/images`` were drawn from the build of
run 071 (``make picture-host congestion-host``). The map counts each gcell's
wires over its tracks on all layers, without the router's reserve, and shows
the fullest gcell at 114% and 183 gcells over 100% (324 in release 1.0).
The global route itself ends with no edge over its capacity. The AXI and
scan wires show as columns over lanes 2 and 3.

Checks
------

The floorplan check's channel target is the specification's again, at most
12 um. On the placed DEF of release 1.0 it fails::

  FAIL lanes/channels: channels of 13.97 and 13.97 um between the lanes of each row (target at most 12)
  floorplan irb_host: 25 passed, 1 failed

Runs 069 to 071 were not given whole sign-off runs. ``make signoff`` gave
them to run 072 and its A1 build (*Sign-off runs*), all at SIGNOFF PASS.
