# one round of repair on the routed lane of the 1.2 GHz grade, on extracted
# parasitics. port budgets count from the registers' mean clock arrival, which
# the routed clock wires move, so the constraints are read again on the
# extracted wires before the repair times the ports.
set spef [file join $::env(RESULTS_DIR) 5_2_route_repair.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc [file join $::env(RESULTS_DIR) 5_2_route_repair.sdc]

# setup aims at the 20 ps that the flow keeps for a metal-only respin
# (SETUP_SLACK_MARGIN, which the route stage does not see), and hold at 5 ps,
# the difference seen between the lane alone and flat
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin 20 -hold_margin 5 -all_gains \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
