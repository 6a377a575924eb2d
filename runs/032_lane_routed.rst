Runs 029 and 032: the routed lane of RTL d6c6aae
================================================

Run 029 took the lane of RTL d6c6aae, whose output skid buffer no longer
gates its clocks on ``desc_ready`` and whose input slots are clocked through
twelve gates of at most 27 flops, through the whole flow to GDS and its
views (``make views-lane``). Run 032 is the same lane with the spare tie nets
renamed; its layout and figures equal run 029's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027 (RTL 83ddcce)
     - Run 032 (RTL d6c6aae)
   * - Setup WNS, slow corner, flow extraction (ps)
     - -124.6
     - -21.1
   * - Setup TNS, slow corner (ps)
     - -333.5 (4 ends)
     - -1,506.7 (202 ends)
   * - Hold WNS, fast corner (ps)
     - 2.8
     - 2.0
   * - Hold WNS, slow corner (ps)
     - 11.3
     - 16.1
   * - Setup WNS, fast corner (ps)
     - 29.9
     - 65.4
   * - Register clock arrival, slow (ps)
     - 253.6 to 305.5
     - 253.8 to 299.9
   * - Register clock arrival, fast (ps)
     - 113.9 to 141.2
     - 112.6 to 131.6
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 0
     - 0
   * - Standard cells, without taps and fill
     - 15,387
     - 15,279
   * - Standard-cell area (um²)
     - 2,623.9
     - 2,636.2
   * - Hold buffers
     - 3,502
     - 3,239
   * - Spare instances, area share
     - 714, 2.71%
     - 738, 2.78%
   * - Utilization, cells and macros over the core
     - 55.6%
     - 55.4%

The die is 175.770 x 102.600 um. Synthesis takes about 15 s and the layout
from floorplan to GDS about 75 s on 8 threads, the detailed route 30 s of it.
The views (LEF and Liberty at the slow, typical and fast corners) take 30 s.

The sign-off tool's slack, electrical and clock checks (``signoff run
signoff/irb_lane.toml --only slack,electrical,clocks``) on run 029 passed
electrical and clocks and failed slack::

  fail setup/func/SS: -0.016779 ns (at least 0), hdr_valid to
  u_input.g_slot[0].g_group[0].u_gate.u_cell/ENA; 152 of 8870 endpoints miss,
  by 0.4235 ns in all
  figures: period_ns=0.943 setup_slack_ns=-0.016779 hold_slack_ns=0.000262

The same checks on run 032 (run 036) gave the same result and these
figures:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func`` (ps)
     - -16.8
     - +44.0
     - +68.7
   * - Hold slack, ``func`` and ``shift`` (ps)
     - +14.9
     - +8.4
     - +0.3
   * - Setup slack, ``shift`` (ns)
     - +6.11
     - +6.24
     - +6.31

Sign-off reads a clock latency of 250 ps, a skew of 43.4 ps between
registers, 25.5 ps at the port registers and a clock slew of 31.4 ps. The
worst hold end at FF is ``hdr_data[69]`` into an input slot register, a port
path whose input comes the whole route across the top later once the lane is
placed. The ends that miss setup are the lane inputs that act in their own
cycle:

.. list-table::
   :header-rows: 1

   * - Paths, slow corner, flow extraction
     - Ends
     - Worst (ps)
   * - ``hdr_valid`` to the twelve input slot gate enables
     - 12
     - -21.0
   * - ``desc_ready`` to the output head's data registers
     - 180
     - -14.0
   * - ``desc_ready`` to ``head_events``, ``desc_valid``, ``spare_valid``,
       ``status``
     - 8
     - -13.1
   * - ``hdr_valid`` to ``slot_closed``
     - 2
     - -4.8

Each gate of 27 flops still drives them through one BUFx10, so its clock pin
leads its registers by about 80 ps (203.6 against 283.5 ps on placement
parasitics), and the gate's 68 ps enable setup leaves the logic from
``hdr_valid`` about 45 ps of the 223 ps that the lane keeps of its budget.
``desc_ready`` now fans out to all 180 head registers, whose buffer tree and
selection take about 160 ps. A repair on the routed lane with extraction
(``repair_routed_timing``) gained nothing on these ends and was undone, so
the flow has no ECO stage for the lane. Both paths are set by the port budgets
of the specification's constraints chapter and the RTL; the layout cannot
close them.
