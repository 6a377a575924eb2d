Layout runs 045 to 047: lane clock pads on the routed top
=========================================================

The trials of ``042_clock_balance_trials.rst`` showed that the flow's
estimate after the tree does not foretell the routed balance between the
lanes and the top. Runs 045 to 047 measure it on the routed and extracted
top instead, in the routed repair (``tools/routed_repair.tcl``), and pad an
early lane's clock pin there, before the repair round that times ``func``
as sign-off does. A lane's registers are taken as 240 ps behind its clock
pin at SS (own clock tree check, 237.0 to 243.3 ps on most lanes of the
top's layout runs 040 to 047).

Run 045 took the late arrivals and rounded the gap to whole pads. It put two
pads on lanes 0 to 2 and one on lane 3, and the check read lanes 0 to 2 at
+15.5 to +19.0 ps and lane 3 at +45.5 ps. The late arrivals carry the 5%
derate over the whole tree, about 15 ps between the lane pins and the top's
registers, and lane 3 had 262.0 ps behind its pin rather than 240.

Run 046 took the arrivals midway between early and late, but in a session
with both corners loaded the early arrival came from the fast corner, so
every lane read as late and no pad went in.

Run 047 takes both arrivals of the slow corner, as sign-off's mean arrival
does, and inserts only the pads that fit whole into the gap, so that no lane
is pushed behind the top's registers. The flow read lanes 0 to 2 at 43.8 to
47.4 ps ahead, where the own check on run 041 read 45.7 to 49.8 ps, and lane 3
at 15.6 ps. Lanes 0 to 2 got one pad each::

  u_lane0 clock: registers 47.4 ps ahead of the top's, 1 pad buffers
  u_lane3 clock: registers 15.6 ps ahead of the top's, 0 pad buffers

.. list-table::
   :header-rows: 1

   * - Own clock tree check, SS
     - Run 041
     - Run 047
   * - Lanes 0, 1, 2, 3 against the top's registers
     - -49.8, -45.7, -47.5, +6.3 ps
     - -16.5, -12.2, -14.9, +6.2 ps
   * - AXI registers against the top's
     - -29.8 ps
     - -29.8 ps
   * - Skew, setup and hold
     - 166.4, -138.8 ps
     - 149.6, -128.6 ps
   * - Block insertion delay
     - 465.2 ps
     - 485.7 ps

Run 047 was built in a scratch folder and again in the project's build
folder from the committed files, with the same DEF byte for byte. The skew
still misses its 94 ps: its worst pair now lies inside the top, between the
lane 3 queue's head registers behind their clock gate and those before it.
