Constraints
===========

Each level is constrained in two modes, ``func`` and ``shift``, by one SDC
file for each mode in ``constraints/``. The same files are read by synthesis,
by the layout flow and by sign-off. Times are in ps and capacitances in fF,
the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - File
     - Level
     - Mode
   * - ``constraints/irb_lane_func.sdc``
     - ``irb_lane``
     - ``func``, and the layout flow of the lane
   * - ``constraints/irb_lane_shift.sdc``
     - ``irb_lane``
     - ``shift``
   * - ``constraints/irb_host_func.sdc``
     - ``irb_host``
     - ``func``, and the layout flow of the top
   * - ``constraints/irb_host_shift.sdc``
     - ``irb_host``
     - ``shift``

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 25 25

   * - Clock
     - Mode
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - ``core_clk``
     - ``func``
     - 943
     - 30
     - 8
   * - ``axi_clk``
     - ``func``
     - 1886
     - 55
     - 8
   * - ``core_clk``
     - ``shift``
     - 10000
     - 30
     - 8
   * - ``axi_clk``
     - ``shift``
     - 10000
     - 55
     - 8

``axi_clk`` is divided from ``core_clk`` outside the block, and their rising
edges are aligned, so the two clocks are timed together. A path between them
gets one period of ``core_clk`` in either direction and carries the 55 ps
setup uncertainty of ``axi_clk``. There is no clock group and no exception
between them. The lane has ``core_clk`` alone.

Variation, drivers and loads
----------------------------

Every cell and net is derated by 5% early and late. The SRAM views are
characterized at the typical corner only, so their cells are derated by 10%:
``fakeram_256x64`` and ``fakeram_256x128`` in the lane and
``fakeram7_256x256`` in the top. The lane's own timing views at the top have a
view for each corner and take the common 5%.

Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_R`` and every
output is loaded with 5 fF. The lane's timing views must be written from a
copy of its SDC without the ``set_driving_cell`` line, because the timing
model would otherwise add the clock port's driver to every arc.

Port budgets
------------

Every port delay counts from the mean clock arrival at the level's own
registers. The SDC takes the reference from ``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``, which gives the clock alone before the clock tree
is built and adds the register nearest the mean after it. The flow must
therefore source the SDC again once the tree is built. Every minimum delay is
0.

The budgets of the headers, the descriptors, the AXI4-Lite ports and of every
port in ``shift`` are the specification's. The test pins' budget in ``func``
is the project's own.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Ports
     - Clock
     - Budget (ps)
     - Mode
   * - ``hdrK_valid``, ``hdrK_data``, ``hdrK_ready``
     - ``core_clk``
     - 380
     - ``func``
   * - ``descK_valid``, ``descK_data``, ``descK_ready``
     - ``core_clk``
     - 420
     - ``func``
   * - ``s_axi_*``
     - ``axi_clk``
     - 850
     - ``func``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``, bit 49 ``axi_clk``
     - 50
     - ``func``
   * - every port but the clocks
     - as in ``func``
     - 3000
     - ``shift``

The test pins carry no data in ``func``. Their nominal budget of one port
buffer leaves the flow the whole cycle for the ``scan_en`` tree and for the
shift paths, whose hold it repairs at the functional clock. Chain 49 shifts on
``axi_clk``, so bit 49 of ``scan_in`` and ``scan_out`` counts from that clock.

Lane port budgets
-----------------

The top's clock tree is balanced to the lane's insertion delay, so the
registers of both levels see the same mean arrival and a lane budget needs no
clock offset. Each lane port belongs to a path that starts or ends in the top
(a top port or a top register) and ends or starts at the lane's boundary
register. Every lane output is driven by a register, and every input reaches
a register through at most a shallow cone of logic (Interface, Lane ports).
The lane budget of a port is the top's share of its path, estimated from the
floorplan of the specification, plus a margin of 50 ps for detours at the
channel mouths and for the skew between the levels. What is left of the period
after the 30 ps uncertainty belongs to the lane.

The estimate rests on the figures below, timed in OpenSTA from the kit's
slow-corner Liberty (SS, 0.63 V, 100 C, RVT) by ``checks/budget_basis.tcl``.
The wire figure is a chain of ``BUFx6f_ASAP7_75t_R`` every 100 um with the
platform's layer RC, which gave 70 to 75 ps per 100 um on M4 and M5. It is
taken with the 5% derate and rounded up.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Figure
     - Taken as (ps)
     - Timed (ps)
   * - clock to output of ``SDFHx1_ASAP7_75t_R``
     - 75
     - 72.6
   * - setup of ``SDFHx1_ASAP7_75t_R``
     - 45
     - 40.8
   * - setup of the ``ICGx1_ASAP7_75t_R`` enable
     - 65
     - 63.0
   * - two logic levels (``NAND2xp5`` then ``AO222x2``)
     - 95
     - 91.6
   * - one port or fanout buffer with 50 um of wire
     - 50
     - 43 to 45
   * - repeated wire, per 100 um
     - 80
     - 70 to 75

The distances come from the floorplan. The headers of lanes 1 and 3 and the
descriptors of lanes 0 and 2 cross the band and run up the channels, about
260 um from the die edge. Responses travel from the bank response registers
through the response multiplexer beside the lane's pins, up to 300 um. The
request queue and its credit register stand beside the lane's pins. The
configuration registers, the AXI slave and the reset pipeline sit in the band
over lane 2, in the gap between the two western bank pairs, up to about
300 um from the farthest lane pins (those of lane 1). In
``shift`` the scan pins on the south edge are up to about 415 um from the pins
of lanes 0 and 1. Each budget covers the worst of the four lanes, since one
layout serves all of them.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 12 16

   * - Ports
     - Dir
     - Top share (ps)
     - Budget (ps)
     - Left in the lane (ps)
   * - ``hdr_data``
     - in
     - 380 port, 50 port buffer, 208 for 260 um, 50 margin
     - 690
     - 223
   * - ``hdr_valid``
     - in
     - as above, less 70 (see below)
     - 620
     - 293
   * - ``hdr_ready``
     - out
     - as above
     - 690
     - 223
   * - ``desc_valid``, ``desc_data``
     - out
     - 420 port, 50 port buffer, 208 for 260 um, 50 margin
     - 730
     - 183
   * - ``desc_ready``
     - in
     - as above, less 70 (see below)
     - 660
     - 253
   * - ``mreq_valid``, ``mreq_bank``, ``mreq_index``, ``mreq_key``,
       ``mreq_flags``
     - out
     - 50 buffer, 95 queue write select, 65 clock gate setup, 50 margin
     - 260
     - 653
   * - ``mreq_credit``
     - in
     - 75 credit register, 50 buffer, 50 margin
     - 180
     - 733
   * - ``mrsp_valid``, ``mrsp_action``, ``mrsp_egress``, ``mrsp_flags``
     - in
     - 75 response register, 240 for 300 um, 95 multiplexer, 50 margin
     - 460
     - 453
   * - ``cfg_wr_*``, ``cfg_glean_trap``, ``cfg_status_we``,
       ``cfg_status_wdata``
     - in
     - 75 register, 240 for 300 um, 50 broadcast buffer, 50 margin
     - 420
     - 493
   * - ``cfg_status``
     - out
     - 240 for 300 um, 95 read multiplexer, 45 setup, 50 margin
     - 430
     - 483
   * - ``rst_n``
     - in
     - 75 reset pipeline register, 240 for 300 um, 50 buffer, 50 margin
     - 420
     - 493
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - both
     - nominal, as at the top
     - 50
     - 863
   * - every port in ``shift``
     - both
     - 3000 port, 50 port buffer, 332 for 415 um, 50 margin
     - 3440
     - 6530

A boundary register at the pins needs about 140 ps of its own: a buffer, one
level of selection and the setup time on an input, or the clock to output, a
selection and a buffer on an output. ``hdr_valid``, ``desc_ready``,
``mreq_credit`` and ``mrsp_valid`` act in the cycle they arrive, through a
shallow cone of logic (Interface, Lane ports), so they need up to about 190 ps
with RVT cells. The descriptor and header groups leave the least, 183 and
223 ps, so the lane must close those inputs with LVT cells where RVT ones are
too slow. The same
budgets stand as the lane's limits in ``signoff/irb_lane.toml``.

Note that the budgets count from the mean arrival at the registers, while a
clock gate is clocked ahead of its registers by the depth of its own branch.
An input that reaches a gate enable in its own cycle loses that depth from the
lane's share. ``desc_ready`` therefore reaches only register inputs (the
output skid buffer's gates open on registered state, and ``desc_ready``
selects between loading and holding), with a fanout of about 190 registers.
``hdr_valid`` stays on the input slots' gate enables, through one AND gate,
because an idle lane must keep the slot clocks stopped, and each slot is
split over six gates of at most 27 registers, so that each gate sits at most
one buffer level above its registers. ``mrsp_valid`` and ``cfg_wr_valid``
also reach gate enables in their own cycle, with 453 and 493 ps left in the
lane.

With 690 and 730 ps, the routed lane (layout run 032, sign-off run
signoff_lane_002) missed setup at SS by up to 16.8 ps, on 152 endpoints behind
``hdr_valid`` and ``desc_ready`` alone: its input slot gates are clocked about
110 ps ahead of the mean arrival. The top's part of the same two paths is
shorter than its share. Reported through the lane pins on the layout and
parasitics of sign-off run signoff_host_001 (top layout run 035, at SS, with the
lane's slow view), the paths into ``hdr_valid`` kept at least 93.7 ps
(lane 3) and those into ``desc_ready`` at least 107.1 ps (lane 0), and flat
timing of the same layouts kept at least 88.6 ps on every path from an
input port. 40 ps of each of the two budgets therefore move from the
top to the lane: 650 ps for ``hdr_valid`` and 690 ps for ``desc_ready``. The
data inputs keep 690 and 730 ps, since their lane share ends at registers.

The routed lane of layout run 037 then met setup at SS by 4.3 ps, on
``hdr_valid``, which leaves nothing for the metal-only respin, since it can
resize no cell. The routed top of layout run 047 kept at least 82.2 ps on the
paths into ``hdr_valid`` and 84.3 ps on those into ``desc_ready`` (flow
extraction, SS), so 30 ps more of each budget move to the lane: 620 and
660 ps.

Test pins
---------

``scan_en`` and ``test_mode`` are 0 in functional operation. The ``func``
files set them to 0 by case analysis only when sign-off reads them (the
``SIGNOFF_MODE`` variable is set). Synthesis and the layout flow see both pins
free, so the shift paths are timed at the functional clock and get hold
repair there. The ``shift`` files set both pins to 1, which opens every clock
gate, puts every register on its chain and takes both resets around their
synchronizers.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - both levels, ``func``, sign-off only
     - Both pins are 0 in functional operation (Interface, Test mode).
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - both levels, ``shift``
     - Scan shift, with every clock gate open and the reset synchronizers
       bypassed.
   * - ``set_max_delay 943 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``core_rst_n``
     - top, ``func``, the hold exception sign-off only
     - The reset is asynchronous and enters a two-flop synchronizer on
       ``core_clk``. The bound keeps the wire to the first stage within one
       period, so the reset latency in edges holds.
   * - ``set_max_delay 1886 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``axi_rst_n``
     - top, ``func``, the hold exception sign-off only
     - The same for the synchronizer on ``axi_clk``.

The layout flow of the top adds two bounds of its own from the clock tree
stage on, so that revision A1, which can resize no cell, finds its new paths
with time in hand. They only tighten paths, and sign-off and the hand-off
views read the committed files, which have neither
(``flow/scripts/a1_tap_margin.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Bound
     - Where
     - Reason
   * - ``set_max_delay 863`` to the D pins of the eight
       ``response_action[0]`` registers
     - top, layout flow only
     - Change a puts a spare AO22 in front of each register. The gate and
       its detour cost 45 to 90 ps, and A1 missed setup by 31 ps at bank 5
       in layout run 065, so 80 ps are kept in hand.
   * - ``set_max_delay 400 -ignore_clock_latency`` from each lane's
       ``cfg_status[3]`` pin to ``u_axi_slave.s_axi_rdata[3]``
     - top, layout flow only
     - The A0 lane view gives bit 3 no arc, so without the bound its wire to
       the AXI slave over lane 2 is never timed in A0. In layout run 069
       the A1 read of lane 1's bit missed setup by 54 ps. With the bound the
       wire and the read multiplexer leave A1 about 65 ps when the flag
       leaves the lane 562 ps after its clock pin.

There is no multicycle path and no false path between registers. In
``shift`` the tester drives both resets in step with the shift clock, and
``test_mode`` passes them straight to the reset pipeline, so they are timed
with the 3000 ps budget and a minimum of 0. The layout flow times only the
``func`` files, so there, in place of the hold exception, both resets get an
input delay of 0 on their own clocks: the flow then sees and repairs the same
hold check as ``shift``, where the first synchronizer stage sits close to the
reset pin (sign-off run signoff_host_001 missed it by 22.9 ps at FF on
``axi_rst_n``). The reset crossings are named in
``signoff/irb_host.toml``, as synchronizers in ``func`` and as bypassed in
``shift``. The lane's ``rst_n`` comes from a register of the top's reset
pipeline and is timed like any other input.

Speed grade at 1.2 GHz
----------------------

The 1.2 GHz grade is constrained by files of its own, read by synthesis, the
layout flow and sign-off of the grade in the same way as those of release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - File
     - Level
     - Mode
   * - ``constraints/irb_lane_1200_func.sdc``
     - ``irb_lane``
     - ``func``, and the layout flow of the lane
   * - ``constraints/irb_lane_1200_shift.sdc``
     - ``irb_lane``
     - ``shift``
   * - ``constraints/irb_host_1200_func.sdc``
     - ``irb_host``
     - ``func``, and the layout flow of the top
   * - ``constraints/irb_host_1200_shift.sdc``
     - ``irb_host``
     - ``shift``

The top's ``func`` file differs from that of release 1.1 only in the periods
of ``core_clk`` and ``axi_clk`` (833 and 1666 ps) and in the bounds on the
two resets, which follow them (``set_max_delay 833`` from ``core_rst_n`` and
``set_max_delay 1666`` from ``axi_rst_n``). The top's ``shift`` file is that
of release 1.1. The uncertainties, derates, drivers, loads and the top's port
budgets are unchanged.

Lane port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's budgets for the header and descriptor ports are derived again from
the top's part of each crossing, taken from the routed top of release 1.1 and
estimated for the same crossing with SLVT buffers. The top's share of section
*Lane port budgets*, from the floorplan with a 50 ps margin, would leave the
lane 113 ps on its header inputs and 73 ps on its descriptor outputs at
833 ps.

For the headers of lanes 1 and 3 the top's part is the 380 ps outside, then
the port buffer and the crossing, which took 303 ps at SS in release 1.1 and
take about 225 ps with SLVT buffers, and about 35 ps is kept in hand, which
gives 640 ps. ``hdr_valid`` acts in its own cycle on the input slots' clock
gate enables and on the slots' ready logic, and keeps 70 ps more of the period
in the lane than the data, as in release 1.1. ``desc_ready`` selects in its
own cycle between loading and holding about 190 head registers. Its top part
is the 420 ps outside and the buffers up to the lane's pin, 223 ps in release
1.1 and about 185 ps in SLVT. The crossing of the descriptors of lanes 0 and 2
took 301 ps of RVT buffers after the lane's pin in release 1.1 and takes about
200 ps in SLVT. Every other lane port keeps its release 1.1 budget in
picoseconds. What is left after 833 ps less the 30 ps uncertainty belongs to
the lane.

.. list-table::
   :header-rows: 1
   :widths: 26 8 34 8 10 14

   * - Ports
     - Dir
     - Top share (ps)
     - Min (ps)
     - Max (ps)
     - Left in the lane (ps)
   * - ``hdr_data``
     - in
     - 380 port, about 225 port buffer and crossing in SLVT, about 35 in hand
     - 60
     - 640
     - 163
   * - ``hdr_valid``
     - in
     - as above, less 70
     - 60
     - 570
     - 233
   * - ``hdr_ready``
     - out
     - as for ``hdr_data``
     - 0
     - 640
     - 163
   * - ``desc_valid``, ``desc_data``
     - out
     - 420 port, about 200 crossing in SLVT
     - 0
     - 650
     - 153
   * - ``desc_ready``
     - in
     - 420 port, about 185 buffers in SLVT
     - 15
     - 610
     - 193
   * - ``mreq_valid``, ``mreq_bank``, ``mreq_index``, ``mreq_key``,
       ``mreq_flags``
     - out
     - as in release 1.1
     - 0
     - 260
     - 543
   * - ``mreq_credit``
     - in
     - as in release 1.1
     - 0
     - 180
     - 623
   * - ``mrsp_valid``, ``mrsp_action``, ``mrsp_egress``, ``mrsp_flags``
     - in
     - as in release 1.1
     - 0
     - 460
     - 343
   * - ``cfg_wr_*``, ``cfg_glean_trap``, ``cfg_status_we``,
       ``cfg_status_wdata``
     - in
     - as in release 1.1
     - 0
     - 420
     - 383
   * - ``cfg_status``
     - out
     - as in release 1.1
     - 0
     - 430
     - 373
   * - ``rst_n``
     - in
     - as in release 1.1
     - 0
     - 420
     - 383
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - both
     - nominal, as at the top
     - 0
     - 50
     - 753
   * - every port in ``shift``
     - both
     - as in release 1.1
     - 60 on ``hdr_valid`` and ``hdr_data``, else 0
     - 3440
     - 6530

The same budgets stand as the lane's limits in
``signoff/irb_lane_1200.toml``.

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

With a minimum input delay of 0 the lane's header inputs are repaired for
hold at FF with buffers that take the time their setup needs at 833 ps, and
faster cells only make the hold worse. ``hdr_valid`` and ``hdr_data``
therefore carry a minimum input delay of 60 ps in both modes.
``desc_ready`` carries a minimum input delay of 15 ps in ``func`` and 0 in
``shift``.

The lane's input slots are clocked behind their clock gates, up to 36 ps
after the mean arrival at FF. Clocking them earlier would take that time from
the setup of ``hdr_valid`` at the gate enables, so the lane keeps its clocks
and its repair counts 60 ps of the top's path. Lanes 1 and 3 cross the band
in about 100 ps at FF and exceed it. The top's short paths to the header pins
of lanes 0 and 2 deliver about 27 ps (20 ps in release 1.1), less than the
60 ps counted. The hold that the lane still needs there stands in its timing
view, whose hold arcs at the pins come from its own routed paths, and the
top's repair and sign-off hold it on that view in both modes. The flat
timing check does not judge these paths, because it leaves the block's port
paths to each level.

Bounds of the layout flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's two bounds for revision A1 (section *Exceptions*) follow the period
of ``core_clk``, so that a metal-only respin of the grade keeps the same time
in hand as one of release 1.1. As before they hold in the layout flow's own
sessions alone, from the clock tree stage on.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Bound
     - At 943 ps and 833 ps
     - Reason
   * - ``set_max_delay`` to the D pins of the eight ``response_action[0]``
       registers, the period less 80 ps
     - 863 ps and 753 ps
     - The gate and detour of change a, as in release 1.1.
   * - ``set_max_delay -ignore_clock_latency`` from each lane's
       ``cfg_status[3]`` pin to ``u_axi_slave.s_axi_rdata[3]``, the period
       less 543 ps
     - 400 ps and 290 ps
     - A fixed 400 ps would leave A1 about 65 ps at 943 ps and miss by about
       45 ps at 833 ps on the same layout. The bound leaves about 65 ps at
       either period when the flag leaves the lane 562 ps after its clock
       pin.

Layout settings
~~~~~~~~~~~~~~~

The grade's layout flow also differs from that of release 1.1 in settings
that are not constraints, given in ``flow/irb_lane_1200/config.mk`` and
``flow/irb_host_1200/config.mk`` and the scripts that they name:

- The clock tree of each level is built balanced, with no useful skew, to
  keep the registers on port paths near the mean arrival from which the port
  budgets count.
- The repair after each level's clock tree works on estimates from the
  extraction rules, so that they foretell the extracted wires.
- In the top, the eight handshake nets that cross the band and a channel
  (``hdr1_valid``, ``hdr1_ready``, ``hdr3_valid``, ``hdr3_ready``,
  ``desc0_valid``, ``desc0_ready``, ``desc2_valid``, ``desc2_ready``) route
  on M6 and M7.
- SLVT cells are allowed beside RVT and LVT.
- The top's repair after the clock tree aims 40 ps above setup.
- The routed lane gets one round of repair on its extracted wires, after its
  constraints are read again on them.

Derivative with two adjacency ways
----------------------------------

The derivative with two adjacency ways is constrained by files of its own,
``constraints/irb_lane_2way_func.sdc``,
``constraints/irb_lane_2way_shift.sdc``,
``constraints/irb_host_2way_func.sdc`` and
``constraints/irb_host_2way_shift.sdc``, read by its synthesis, layout flow
and sign-off in the same way as those of release 1.1. Three of them match
release 1.1's files line for line. The lane's ``func`` file differs only in
the lane's port budgets, which are derived from the derivative's own routed
top.

Lane port budgets with two ways
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane budget report (``flow/scripts/lane_budgets.tcl``, run by ``make
lane-budgets-2way``) times a routed top at SS and measures the top's part of
the path at every lane pin. It counts from the lane's clock pin arrival plus
the lane's insertion delay from its timing view, the reference from which the
lane's budgets count, reports each class of ports against the lane's budget,
and fails on a negative margin. Each budget below is the top's part on the
derivative's first routed top (layout run 086), rounded up, with release 1.1's
budget beside it. The ports of a class get budgets of their own where their
parts differ by more than about 50 ps, except the request outputs, whose one
budget still leaves the lane over 400 ps. What is left of the period after the
30 ps uncertainty belongs to the lane. Times are in ps.

===========================  ===  ==========  ======  ===========  ===========
Ports                        Dir  Top's part  Budget  In the lane  Release 1.1
===========================  ===  ==========  ======  ===========  ===========
``hdr_data``                 in   715.4       720     193          690
``hdr_valid``                in   583.2       595     318          620
``hdr_ready``                out  604.1       640     273          690
``desc_ready``               in   618.7       650     263          660
``desc_data``                out  766.1       775     138          730
``desc_valid``               out  719.9       735     178          730
``mreq_valid``               out  417.7       480     433          260
other ``mreq_*`` outputs     out  295.4       480     433          260
``mreq_credit``              in   202.6       260     653          180
``mrsp_valid``               in   277.4       330     583          460
other ``mrsp_*`` inputs      in   692.6       700     213          460
``cfg_wr_data``              in   600.1       610     303          420
``cfg_wr_index``             in   549.1       590     323          420
``cfg_wr_way``               in   541.8       570     343          420
``cfg_wr_table``             in   322.2       380     533          420
``cfg_wr_valid``             in   478.2       515     398          420
``cfg_glean_trap``           in   611.8       640     273          420
``cfg_status_we``            in   452.3       490     423          420
``cfg_status_wdata``         in   591.2       620     293          420
``cfg_status``               out  577.2       585     328          430
``rst_n``                    in   408.9       440     473          420
===========================  ===  ==========  ======  ===========  ===========

The same budgets stand as the lane's limits in ``signoff/irb_lane_2way.toml``.
They leave the lane's header and descriptor paths within a few ps of the
period with RVT and LVT cells alone. Both levels of the derivative therefore
allow SLVT as well, the lane for those paths and the top for the port buffers
and repeaters of the crossings, whose part sets the same budgets. The parts in
the table above were read before the report counted the top's registers at
their mean clock arrival (below), so the input classes among them read 10 to
30 ps high.

The report is one of the derivative's own checks. It counts each lane's
reference at the lane's clock pin, midway between early and late, plus the
insertion delay written with its view. Within 60 ps of a budget it also
counts the top's register that launches or captures the worst path at its own
mean arrival, since the arrival at a lane input leaves from the late launch
clock and the requirement at a lane output closes on the early capture clock.
That step leaves out the early and late spread of the top's clock at its
own register, which flat timing takes, so the report's margin is the better
of the two figures. The report therefore prints the margin without the step
as well, in the last column below. On the derivative's routed top (layout
run 096) it gives these margins, in ps.

===================  ===  ==========  ======  ======  ===========
Class                Dir  Top's part  Budget  Margin  With spread
===================  ===  ==========  ======  ======  ===========
``hdr_data``         in   712.3       720     +7.7    +7.7
``hdr_valid``        in   545.9       595     +49.1   +49.1
``hdr_ready``        out  601.9       640     +38.1   +38.1
``desc_ready``       in   561.6       650     +88.4   +88.4
descriptors          out  781.8       775     -6.8    -6.8
requests             out  467.8       480     +12.2   -9.2
``mreq_credit``      in   228.2       260     +31.8   +1.3
responses            in   695.0       700     +5.0    -26.6
configuration        in   610.8       610     -0.8    -34.6
``cfg_status``       out  523.5       585     +61.5   +36.4
``rst_n``            in   445.3       440     -5.3    -34.1
===================  ===  ==========  ======  ======  ===========

The report's verdict reads the margin column. With the top clock's spread
counted, five classes miss, by up to 34.6 ps on ``cfg_wr_data``.

The top's repair is steered by the lanes' timing views, so it spends on its
own part whatever a lane leaves at a pin, and its part of a class moved by up
to 100 ps between layouts. The three misses stand open in ``signoff/pending``
after three attempts to hold the split, recorded in
``runs/085_derivative_2way.rst``. One cause has not been tried: a lane view
whose arcs at each pin are the lane's budgets, rather than its extracted
timing, would hold the top's repair to its part.

Release 1.1 and the 1.2 GHz grade keep their budgets. On the routed top of
release 1.1 (layout run 072) the same report finds the top's part above the
budget in 10 of 11 classes, among them the request outputs at 499.2 ps
against 260 ps, the responses at 682.5 ps against 460 ps and the
configuration inputs at 612.4 ps against 420 ps. The top's sign-off does not
see this, because it times each lane through its timing view and so judges
each path whole. The derivative's budgets are derived from its own top so
that the report holds the two levels to each other.
