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

# change b makes each lane's cfg_status[3] a register output, which the A0
# lane view leaves without an arc, so nothing in A0 times the wire from that
# pin to the AXI read data register. with the AXI slave over lane 2, the A1
# read of lane 1's bit missed setup by 54 ps (layout run 069), where bit 2
# of the same lane met it by 65 ps. the wire and the read multiplexer are held
# to the period less 543 ps (400 ps at 943 ps), which leaves A1 about 65 ps
# when the flag leaves the lane 562 ps after the lane's clock pin, as it did
# there, at either speed grade.
set a1_flag_path [expr { $a1_core_period - 543.0 }]
set a1_flag_pins {}
foreach pin [get_pins u_lane*/cfg_status*] {
  if { [string match {*cfg_status\[3\]} [get_full_name $pin]] } {
    lappend a1_flag_pins $pin
  }
}
set a1_flag_registers {}
foreach pin [get_pins -hierarchical *s_axi_rdata*/D] {
  if { [string match {*s_axi_rdata\[3\]*} [string map {\\ {}} [get_full_name $pin]]] } {
    lappend a1_flag_registers $pin
  }
}
if { [llength $a1_flag_pins] != 4 || [llength $a1_flag_registers] != 1 } {
  utl::error FLW 982 "expected 4 lane cfg_status\[3\] pins and 1 s_axi_rdata\[3\] register, found [llength $a1_flag_pins] and [llength $a1_flag_registers]"
}
set_max_delay $a1_flag_path -ignore_clock_latency -from $a1_flag_pins -to $a1_flag_registers
puts [format "a1 flag: %d lane cfg_status\[3\] pins bounded at %.1f ps to the read data register" \
  [llength $a1_flag_pins] $a1_flag_path]
