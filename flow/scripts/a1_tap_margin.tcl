# revision A1 puts a spare AO22 in front of each bank's response_action[0]
# register (change a), and may not resize a cell, so A0 keeps the time that
# the gate and its detour take on those paths in hand: 45 to 90 ps on the
# routed layouts of runs 058 and 065, where bank 5's path kept only 16 to 46 ps
# and A1 missed setup there by 31 ps. the bound holds in the layout flow's
# sessions alone, from the tree stage on; sign-off and the hand-off views read
# constraints/irb_host_func.sdc, which has no such bound.
set a1_tap_margin 80.0
set a1_taps {}
foreach pin [get_pins -hierarchical *u_compare.response_action*/D] {
  if { [string match {*response_action\[0\]*} [string map {\\ {}} [get_full_name $pin]]] } {
    lappend a1_taps $pin
  }
}
if { [llength $a1_taps] != 8 } {
  utl::error FLW 981 "expected the D pins of 8 response_action\[0\] registers, found [llength $a1_taps]"
}
set a1_core_period [get_property [get_clocks core_clk] period]
set_max_delay [expr { $a1_core_period - $a1_tap_margin }] -to $a1_taps
puts [format "a1 taps: %d response_action\[0\] inputs bounded at %.1f ps" [llength $a1_taps] \
  [expr { $a1_core_period - $a1_tap_margin }]]
