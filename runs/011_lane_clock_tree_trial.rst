Run 011: clock tree trial on the lane
=====================================

The flow's clock tree stage was run once on the placed lane of run 008 to try
the SRAM clock hooks (``flow/scripts/sram_clock_detach.tcl`` and
``sram_clock_attach.tcl``). It is outside the placement work and was not
tuned.

The hooks worked: the six SRAM clock pins were taken off the clock net before
the tree was built and hung on the nearest register leaf afterwards::

  sram clocks: 6 clock pins taken off the tree
  sram clocks: u_lookup.g_way\[0\].u_adjacency.u_macro on clknet_leaf_14_core_clk
  sram clocks: u_lookup.u_subnet_high.u_macro on clknet_leaf_13_core_clk

The constraints were read again with the tree built, so the port delays took
their reference pins (1,616 of them in ``4_cts.sdc``), and timing repair ran
in the same hook: 87 buffers for setup and 1,787 for hold.

The stock tree left 236 ps of setup skew between a clock gate (55 ps) and a
register (271 ps), and the stage ended at -273.6 ps worst slack and -40,497
ps in total, the worst endpoints on the descriptor output ports. Bounding the
skew, the tree's wire model and the port timing after the tree are open work.
