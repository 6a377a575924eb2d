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

# lanes: the tree is built against the lanes' timing views and can leave a
# lane's registers some 50 ps ahead of the top's once routed (run 041). on the
# extracted wires each lane's registers are taken as 240 ps behind its clock
# pin at the slow corner (own clock tree check on lane run 037), arrivals
# midway between early and late as sign-off takes them, and an early lane's
# clock pin gets as many pad buffers as fit whole into the gap, so that no
# lane ends behind the top's registers
proc pin_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    utl::error FLW 956 "no arrival of core_clk at $pin in the $corner corner"
  }
  return [expr { ($early + $late) / 2 }]
}
set lane_insertion 240.0
set pad_delay 33.0
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set top_mean [mean_clock_arrival core_clk slow]
set padded 0
# the pads' nets and those of pads whose cell changes are routed when the
# edits end, in an incremental session of their own
global_route -start_incremental
foreach lane [lsort [lmap cell [get_cells u_lane*] { get_full_name $cell }]] {
  set gap [expr { $top_mean - [pin_arrival $lane/core_clk slow] - $lane_insertion }]
  set pads [expr { int(floor($gap / $pad_delay)) }]
  puts [format "%s clock: registers %.1f ps ahead of the top's, %d pad buffers" $lane $gap [expr { max($pads, 0) }]]
  for { set pad 0 } { $pad < $pads } { incr pad } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $lane/core_clk] \
      -buffer_name ${lane}_clock_pad -net_name ${lane}_clock_pad
    incr padded
  }
}

# axi_clk: its trunk's pads are chosen at the tree on estimated wires, and
# the routed wires moved the axi registers against the core's either way (17
# ps ahead on layout run 047, 19 ps behind on run 055). on the extracted
# wires a pad goes in at the port while the axi registers are ahead, and the
# cell of each pad is chosen again, so that the routed lead ends near zero.
source [file join [file dirname [info script]] .. flow scripts clock_pads.tcl]
proc routed_axi_lead {} {
  expr { [mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow] }
}
set axi_net [get_full_name [get_nets -of_objects [get_ports axi_clk]]]
for { set pad 0 } { $pad < 4 } { incr pad } {
  set axi_lead [routed_axi_lead]
  puts [format "axi_clk: registers %.1f ps ahead of the top's core_clk registers, %d routed pad buffers" $axi_lead $pad]
  if { $axi_lead <= 0 } {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $axi_net -buffer_name axi_routed_pad -net_name axi_routed_pad
  incr padded
}
set axi_pads [lmap inst [get_cells -quiet {axi_pad* axi_routed_pad*}] { get_full_name $inst }]
set cells_before [lmap pad $axi_pads { get_property [get_cells $pad] ref_name }]
set axi_lead [choose_clock_pad_cells routed_axi_lead $axi_pads]
if { [lmap pad $axi_pads { get_property [get_cells $pad] ref_name }] ne $cells_before } {
  incr padded
}
puts [format "axi_clk: registers %.1f ps ahead once the pads' cells are chosen" $axi_lead]
if { $padded } {
  detailed_placement
}
global_route -end_incremental
if { $padded } {
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  puts [format "axi_clk: registers %.1f ps ahead once routed" [routed_axi_lead]]
}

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
