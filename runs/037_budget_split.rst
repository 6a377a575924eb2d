Layout runs 037 to 039: budget split, top floorplan and the routed repair
=========================================================================

The RTL is that of commit 51474cd throughout. Each figure below comes from a
sign-off run of its own (``--only slack,electrical,clocks``) on the layout
that it names, unless it says otherwise.

Lane, run 037
-------------

Sign-off run signoff_lane_002 on layout run 032 missed setup at SS by up to
16.8 ps, on 152 endpoints behind ``hdr_valid`` and ``desc_ready`` alone (see
``signoff_runs.rst``). The same top layout timed through the lane pins kept
at least 93.7 ps on ``hdr_valid`` and 107.1 ps on ``desc_ready``, so 40 ps of
both budgets moved to the lane: 650 ps for ``hdr_valid`` and 690 ps for
``desc_ready`` (``doc/constraints.rst``, Port budgets). The data inputs keep
their budgets.

The lane was synthesized and laid out again from these constraints. Synthesis
gave 9,518 cells against 9,584, so the floorplan script, which sizes the
lane for 53% utilization, drew it 175.284 um wide instead of 175.770. The
flow ended at -0.5 ps; sign-off measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 037
   * - Setup WNS, func, SS
     - -16.8 ps (152 endpoints)
     - +4.3 ps (``hdr_valid`` into ``u_input.slot_closed[0]``)
   * - Hold WNS
     - +0.3 ps
     - +5.8 ps (FF, ``scan_in[4]`` into a head register)
   * - Cells placed, cell area
     - 15,279, 2,636.2 um2
     - 15,906, 2,674.1 um2
   * - Utilization at global placement, routed
     - 53.6%, 56.0%
     - 53.8%, 56.4%

The whole sign-off run on this layout ended in SIGNOFF PASS (27 checks, in
11.4 minutes with six cores) and wrote ``runs/signoff.csv``.

Top, run 037
------------

Two changes of the floorplan came with it:

- The macro placer snaps each lane to a 48 nm grid, which had made the
  channels 12.01 um wide. The east lanes now step west one grid step at a
  time until the channel is at most 12 um: 11.964 um. The first try stopped
  with ODB-0359, since the placer locks what it places; the lane is set
  PLACED before it moves again.
- The grid builder gave the supply pins a shape wherever a rail or strap met
  the die edge: 2,528 shapes on M1, M2, M6 and M8 besides the 21 M9 straps
  of each supply. A hook after the grid makes each supply pin again from its
  M9 shapes. A first try in the grid script itself found no pin, because the
  builder makes them only when it runs.

The floorplan check then passed all 26 items. The layout ran to GDS, and
sign-off read setup +6.4 ps at SS and hold -20.8 ps: eight scan inputs into
their chains' first flops, at every corner and in both modes. The flow had
repaired those ends with 5 ps in hand. Its saved constraints name the
reference register of each port delay that the clock tree step picked
(``gen_bank[5].u_bank.u_request_mux.key_valid``), while sign-off picks the
register nearest the routed mean arrival, in its own session for each
corner (``gen_lane[2].u_queue.u_arbiter.first_lane[4]`` at FF).

Top, run 038
------------

The routed repair (``tools/routed_repair.tcl``) now extracts the routed
parasitics and reads the constraints again before it starts, so the port
delays count from the routed mean arrival. Hold was met at every corner
(+9.7 ps at FF), but setup missed by 31.6 ps at SS on 15 header bits into
lane 3 (``hdr3_data[178]`` and its neighbours, 166.7 ps in all). The flow
times ``scan_en`` and ``test_mode`` free, so scan inputs at the functional
clock led its slack at about -117 ps; its repair rounds after the first were
undone because they lost more in total slack than they won there, and the
header paths stayed as they were.

Top, run 039
------------

A second routed repair follows the first, with the constraints read as
sign-off reads ``func`` (both test pins at 0) and a setup margin of 10 ps.
In the flow it took the worst setup slack from -33.2 ps to +14.8 ps in two
rounds, and hold stayed at +11.0 ps. Sign-off read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, func
     - Hold WNS, func
   * - SS
     - +8.2 ps
     - +29.6 ps
   * - TT
     - +170.9 ps
     - +18.4 ps
   * - FF
     - +242.5 ps
     - +10.6 ps

``shift`` reads the same hold figures, and ``axi_rst_n`` meets hold into its
synchronizer's first stage, which run 035 missed by 22.9 ps.
