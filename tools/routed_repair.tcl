# one round of repair on the routed top, on extracted parasitics: without the
# repair after global route, a few hold ends slip once the wires are real, the
# read data of the bank SRAMs at the slow corner and the scan inputs at the
# fast one. new cells are placed, routed and extracted again by the repair.

# port budgets count from the registers' mean clock arrival, and the routed
# clock wires move it: the saved constraints still name the reference register
# chosen after the tree, whose arrival lies up to about 20 ps from the routed
# mean. the constraints are read again on extracted parasitics, so that the
# repair times the ports from the register that sign-off chooses.
set spef [file join $::env(RESULTS_DIR) 5_2_route_repair.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc [file join $::env(RESULTS_DIR) 5_2_route_repair.sdc]

# hold keeps 5 ps in hand, the difference seen between a level alone and flat
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -hold_margin 5 -extract_args "-ext_model_file $::env(RCX_RULES)"

# the layout flow times scan_en and test_mode free, so scan paths at the
# functional clock, which no mode has, lead its setup slack by about 100 ps,
# and the first round leaves real misses behind them: after layout run 038
# sign-off missed setup by up to 31.6 ps on header bits into lane 3. a second
# repair times func as sign-off does, with both pins at 0 and the resets'
# hold left to the first, and aims 10 ps above it; its hold margin keeps the
# first round's hold repair.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC_FILE)
unset ::env(SIGNOFF_MODE)
set_propagated_clock [all_clocks]
write_sdc [file join $::env(RESULTS_DIR) 5_2_route_repair_func.sdc]
repair_routed_timing -setup_margin 10 -hold_margin 5 -extract_args "-ext_model_file $::env(RCX_RULES)"
