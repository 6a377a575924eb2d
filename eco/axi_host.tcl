# axi reset fix: s_axi_bvalid and s_axi_rvalid pass through a spare AO22
# whose first pair takes the response and the buffered axi_rst_n, so that
# both fall with the pin. the second pair stays on its tie. the gate goes in
# on the response's buffer chain towards its port, and takes the pin from
# its buffer chain towards the synchronizer.

source [file join [file dirname [info script]] spare_eco.tcl]

eco_read_design

# rewired nets are timed on the flow's own wire values until the layout is extracted again
source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]

set block [eco_block]
set gate_master AO22x1_ASAP7_75t_R

# the pin's nets behind its first buffer, through every buffer that follows
set port [$block findBTerm axi_rst_n]
if { $port eq "NULL" } {
  utl::error ECO 40 "no port axi_rst_n"
}
set pin_nets {}
set pending [list [$port getNet]]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { $net ne [$port getNet] } {
    lappend pin_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]] } {
      lappend pending [eco_pin_net $inst Y]
    }
  }
}
if { [llength $pin_nets] == 0 } {
  utl::error ECO 41 "axi_rst_n has no buffered net"
}

# shortest distance from an instance to any pin of a net
proc net_distance { inst net } {
  lassign [eco_centre $inst] x y
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [eco_centre [$iterm getInst]] px py
    set best [expr { min($best, abs($x - $px) + abs($y - $py)) }]
  }
  return $best
}

proc port_slack { name } {
  set port [get_ports $name]
  return [list [get_property $port slack_max] [get_property $port slack_min]]
}

# every place on the response's chain where the gate can go in, every net of
# the pin's chain and every free spare AO22. the response's side is driven by
# x1 cells, the slave's inverter and the spare itself, so its two wires count
# in full and the pin's, behind its port buffers, at half.
set builds {}
foreach response {s_axi_bvalid s_axi_rvalid} {
  set port_net [[$block findBTerm $response] getNet]
  set buffer [eco_driver $port_net]
  if { $buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]] } {
    utl::error ECO 42 "$response has no port buffer"
  }
  lassign [port_slack $response] setup hold
  puts [format "%s before: setup %.1f hold %.1f ps at the port" $response $setup $hold]

  set best {}
  foreach point [eco_chain $buffer A] {
    lassign $point source sink sink_pin
    foreach pin_net $pin_nets {
      foreach gate [eco_spare_candidates $gate_master {} 1000] {
        set response_wire [expr { [net_distance $gate $source] + [eco_distance $gate [list [eco_centre $sink]]] }]
        set pin_wire [net_distance $gate $pin_net]
        set cost [expr { $response_wire + $pin_wire / 2 }]
        if { $best eq {} || $cost < [lindex $best 0] } {
          set best [list $cost $gate $source $pin_net $sink $sink_pin $response_wire $pin_wire]
        }
      }
    }
  }
  if { $best eq {} } {
    utl::error ECO 43 "no spare build for $response"
  }
  lassign $best cost gate source pin_net sink sink_pin response_wire pin_wire
  eco_claim $gate
  lappend builds [list $response $gate $source $pin_net $sink $sink_pin]
  puts [format "%s: %s into %s/%s from %s and %s, %.1f um to the response's nets and %.1f um to the pin's" \
    $response [$gate getName] [$sink getName] $sink_pin [$source getName] [$pin_net getName] \
    [eco_micron $response_wire] [eco_micron $pin_wire]]
}

eco_begin

foreach build $builds {
  lassign $build response gate source pin_net sink sink_pin
  set out [eco_new_net axi_reset_$response]
  eco_connect $gate A1 $source
  eco_connect $gate A2 $pin_net
  eco_connect $gate Y $out
  eco_connect $sink $sink_pin $out
}

eco_reroute $::env(ECO_DRC_REPORT)

foreach build $builds {
  set response [lindex $build 0]
  lassign [port_slack $response] setup hold
  puts [format "%s after, on estimated wires: setup %.1f hold %.1f ps at the port" $response $setup $hold]
}

write_db $::env(ECO_OUT)
