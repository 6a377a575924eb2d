Run 008: lane of commit 4b20ad9, unread register kept
=====================================================

The lane RTL of commit 4b20ad9 keeps an unread register for the A1 multi-hit
flag (commit 7605cfe). Synthesis kept it (4,046 registers), but the layout
flow's sweep of dead logic at the floorplan removed it with two cells in its
input cone::

  Removed 3 unused instances and 3 unused nets.

``u_output.clear_bits[3]`` was missing from the floorplan database, so the
scan swap counted 4,045 flops. The floorplan now marks every flop do-not-touch
before the sweep (``flow/scripts/keep_registers.tcl``), and the scan swap,
which rebuilds each flop, clears the mark. All 4,046 flops are now swapped
and chained (ten chains of 404 or 405).

The same run found that an unchanged netlist did not reach the layout: the
flow is given the netlist with ``-o``, under which make never remakes
anything on account of it. The flow's first database is now removed when
the netlist is newer.

Timing at detailed placement: -33.7 ps worst, -52.2 ps in total, four
endpoints. The worst three start at ``rst_n`` and pass the test-mode reset
bypass of ``irb_lane`` (``reset_n = test_mode ? rst_n : rst_q``) into the
reset fanout, which design repair had left on INVx1 buffers with 144 to 167 ps
slews::

  Startpoint: rst_n (input port clocked by core_clk)
  Endpoint: u_input.hdr_ready$_SDFF_PP0_
     420.00  420.00 v input external delay
      38.90  512.10 v _11511_/Y (OR2x6_ASAP7_75t_L)
      83.22  615.57 ^ rebuffer1229/Y (INVx1_ASAP7_75t_L)
     107.12  812.74 ^ rebuffer2001/Y (INVx1_ASAP7_75t_L)
      25.21  909.11 ^ _15502_/Y (AOI21x1_ASAP7_75t_R)
                -33.67   slack (VIOLATED)

That path exists only with ``test_mode`` at 1. The flow's constraints leave
``test_mode`` free, which times it at 943 ps; sign-off holds it at 0. The
fourth endpoint, ``u_lookup.hash_valid``, misses by 0.35 ps.

The placed netlist at global placement was proved equal to the RTL with
``scan_en`` at 0 (the equivalence check, exit 0, 8 s), and the CI checks passed.
