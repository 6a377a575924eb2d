Layout runs 042 to 044: trials on the lanes' clock balance
==========================================================

The own clock tree check read lanes 0 to 2 up to 49.8 ps early against the
top's registers on layout run 041, and lane 3 6.3 ps late, where run 040 had
every lane within -5.7 to -14.7 ps. None of these trials was kept, and the
top stays at run 041.

Run 042 built the top's tree with ``-max_skew 60``, in case the tree builder
had spent skew on timing. The tree came out as before (latency 226.9 to
499.5 ps, skew 272.6 ps), and the builder reported that its reserve for
routing alone takes up a limit of 60 ps::

  [INFO CTS-0911] The tree is balanced: 68 ps are kept back for what cells,
  legalizing and routing may add to a tree with skew on purpose ...

Run 043 set the M8 straps back to 21.6 um to see whether the two tracks of
global route overflow of run 041 (two M7 gcell edges at 282.7, 133.4 um)
came from the denser M8 vias. The overflow stayed at two tracks, on M3 and M5
in the band at 310.1, 144.8 um. Detailed routing leaves no violation in run
041.

Run 044 padded each lane's clock pin after the tree, taking the lane's
registers as 240 ps behind its pin. The flow's estimate after the tree put
all four lanes 32.5 to 33.8 ps early and one pad brought each within 2.3 ps.
Routed and extracted, the own check read:

.. list-table::
   :header-rows: 1

   * - Lane against the top's registers, SS
     - Run 041
     - Run 044
   * - Lanes 0, 1, 2, 3
     - -49.8, -45.7, -47.5, +6.3 ps
     - -19.8, -17.2, +48.8, -18.8 ps
   * - AXI registers
     - -29.8 ps
     - -33.2 ps
   * - Skew, setup and hold
     - 166.4, -138.8 ps
     - 167.8, -180.5 ps

The estimate after the tree does not foretell the routed arrivals to better
than about 50 ps lane by lane, so padding by it does not close the balance.
The script was reverted and run 041 built again from the same files, which
gave the same netlist and DEF byte for byte. Its new GDS passed DRC (306
windows) and LVS again in sign-off run host_041b_decks (``--only drc,lvs``).
