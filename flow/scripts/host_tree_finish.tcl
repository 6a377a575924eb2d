source [file join [file dirname [info script]] host_tree_balance.tcl]
balance_clock_groups $groups

set ::sram_clock_inner_nets 1
set ::sram_clock_buffer_at_driver 1
source [file join [file dirname [info script]] sram_clock_attach.tcl]

# the repair moves the groups apart again
balance_clock_groups $groups

# axi_clk shares its rising edges with core_clk, but its own small tree is
# built for its registers alone and reaches them about 250 ps before the core
# tree, which waits for the lanes' insertion delay, reaches its own. the axi
# trunk is padded here, buffer by buffer at its port, until the two clocks'
# registers see the same mean arrival, so that paths between them see no skew.

# a pad goes in while the axi registers are ahead, so that they end behind
# by less than a pad, and each pad's cell is then chosen to bring them level:
# with whole BUFx4 pads, the eighth pad left axi_clk 14.7 ps behind at the
# tree and the routed wires 33.5 ps behind at SS (layout run 055).
source [file join [file dirname [info script]] clock_pads.tcl]
set pad_master BUFx4_ASAP7_75t_R

proc clock_mean { clock } {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    if { [lsearch [lmap each [get_property $pin clocks] { get_full_name $each }] $clock] >= 0 } {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
      incr count
    }
  }
  return [expr { $total / $count }]
}
proc axi_lead {} {
  expr { [clock_mean core_clk] - [clock_mean axi_clk] }
}

set block [ord::get_db_block]
estimate_parasitics -placement
for { set step 0 } { $step < 16 } { incr step } {
  set lead [axi_lead]
  puts [format "axi trunk: %d pad buffers, axi_clk %.1f ps ahead of core_clk" $step $lead]
  if { $lead <= 0 } {
    break
  }
  set port_net [[$block findBTerm axi_clk] getNet]
  insert_buffer -buffer_cell $pad_master -net [$port_net getName] -buffer_name axi_pad -net_name axi_pad
  estimate_parasitics -placement
}
set pads [lmap inst [get_cells -quiet axi_pad*] { get_full_name $inst }]
set lead [choose_clock_pad_cells axi_lead $pads]
puts [format "axi trunk: %d pad buffers, axi_clk %.1f ps ahead of core_clk once their cells are chosen" [llength $pads] $lead]

# the pads have moved setup and hold
# a level that carries A1 in its RTL has no taps to keep in hand
if { ![info exists ::env(A1_TAP_BOUNDS)] || $::env(A1_TAP_BOUNDS) } {
  source [file join [file dirname [info script]] a1_tap_margin.tcl]
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement

estimate_parasitics -placement
set means [dict map {key entry} $groups { group_mean $entry }]
puts [format "clock balance: after repair %d groups from %.1f to %.1f ps" [dict size $means] \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
