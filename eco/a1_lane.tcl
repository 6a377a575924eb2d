# revision A1, change b: status bit 3 becomes a sticky flag that is set when
# two or more adjacency ways hit one header and cleared by a write of 1. the
# flag is a spare scan flop on the ungated core clock, its logic is spare
# gates between register outputs and the flop. the scan flops have QN alone,
# so each tap is a complement, and the flag leaves through an inverter and a
# buffer freed from A0.

source [file join [file dirname [info script]] spare_eco.tcl]

eco_read_design
set block [eco_block]

# taps
set hit_registers [lmap way {0 1 2 3} { eco_register u_lookup.result_hit\[$way\] }]
set hit_n [lmap register $hit_registers { eco_pin_net $register QN }]
set valid_n [eco_pin_net [eco_register u_lookup.result_valid] QN]
set stall_register [eco_register u_request.stall]
set ready [eco_pin_net $stall_register QN]
set clear_registers [list [eco_register u_output.clear_valid] [eco_register u_output.clear_bits\[3\]]]
lassign [lmap register $clear_registers { eco_pin_net $register QN }] clear_valid_n clear_bit_n

# the core reset as the output stage sees it: test_mode selects rst_n or the
# synchronized reset, in the first gate that both ports reach through buffers
proc port_loads { name } {
  set loads {}
  set nets [list [[[eco_block] findBTerm $name] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend nets [eco_pin_net $inst Y]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}
set test_loads [port_loads test_mode]
set select {}
foreach inst [port_loads rst_n] {
  if { $inst in $test_loads && $inst ni $select } {
    lappend select $inst
  }
}
if { [llength $select] != 1 } {
  utl::error ECO 30 "[llength $select] gates take both rst_n and test_mode"
}
set reset [eco_pin_net [lindex $select 0] Y]
puts "core reset: [$reset getName], from [[lindex $select 0] getName]"

# buffered copies of the reset, any of which the flag may take
set reset_copies [list $reset]
for { set index 0 } { $index < [llength $reset_copies] } { incr index } {
  foreach iterm [[lindex $reset_copies $index] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]] } {
      lappend reset_copies [eco_pin_net $inst Y]
    }
  }
}

# the status port's bit 3 is tied low in A0
set status_port [$block findBTerm cfg_status\[3\]]
set status_net [$status_port getNet]

eco_begin

# flag register, beside the taps and the port. it keeps the spare's name, and
# holds multi_hit in its own polarity; the equivalence step pairs registers
# by behaviour, not by name, and the pair is written down for other checks.
set flag [eco_spare SDFHx1_ASAP7_75t_R [concat $hit_registers [list $stall_register] $clear_registers [list $status_port]]]
set flag_n [eco_pin_net $flag QN]
set register_map [open [file join [file dirname $::env(ECO_OUT)] a1_registers.txt] w]
puts $register_map "u_output.multi_hit [$flag getName]"
close $register_map

# set: two or more ways hit, in the cycle that the result stage hands its
# header on. from the complements of the hits, the AOI22 gives
# (hit0 | hit1) & (hit2 | hit3) and the OAI22 (hit0 & hit1) | (hit2 & hit3),
# and either is two hits or more.
set across [eco_spare AOI22x1_ASAP7_75t_R $hit_n]
set within [eco_spare OAI22x1_ASAP7_75t_R $hit_n]
set hits_across [eco_new_net a1_multi_hit_across]
set hits_within [eco_new_net a1_multi_hit_within]
foreach gate [list $across $within] net [list $hits_across $hits_within] {
  foreach pin {A1 A2 B1 B2} tap $hit_n {
    eco_connect $gate $pin $tap
  }
  eco_connect $gate Y $net
}
set held [eco_spare AOI22x1_ASAP7_75t_R [list $hits_across $hits_within $ready]]
set not_taken [eco_new_net a1_multi_hit_not_taken]
eco_connect $held A1 $hits_across
eco_connect $held A2 $ready
eco_connect $held B1 $hits_within
eco_connect $held B2 $ready
eco_connect $held Y $not_taken
set taken [eco_spare NOR2x1_ASAP7_75t_R [list $not_taken $valid_n $flag]]
set set_flag [eco_new_net a1_multi_hit_set]
eco_connect $taken A $not_taken
eco_connect $taken B $valid_n
eco_connect $taken Y $set_flag

# clear: a status write with bit 3 at 1
set clear_gate [eco_spare NOR2x1_ASAP7_75t_R [list $clear_valid_n $clear_bit_n $flag]]
set clear [eco_new_net a1_multi_hit_clear]
eco_connect $clear_gate A $clear_valid_n
eco_connect $clear_gate B $clear_bit_n
eco_connect $clear_gate Y $clear
set keep_gate [eco_spare NOR2x1_ASAP7_75t_R [list $clear $flag]]
set keep [eco_new_net a1_multi_hit_keep]
eco_connect $keep_gate A $flag_n
eco_connect $keep_gate B $clear
eco_connect $keep_gate Y $keep

# next state, held at 0 while the core reset is low, with the reset copy
# nearest to the gate
set next_gate [eco_spare AO22x1_ASAP7_75t_R [list $keep $set_flag $flag]]
set nearest {}
foreach copy $reset_copies {
  lassign [eco_place $copy] x y
  lassign [eco_centre $next_gate] gate_x gate_y
  lappend nearest [list [expr { abs($x - $gate_x) + abs($y - $gate_y) }] $copy]
}
set reset_tap [lindex [lsort -integer -index 0 $nearest] 0 1]
set next [eco_new_net a1_multi_hit_next]
eco_connect $next_gate A1 $reset_tap
eco_connect $next_gate A2 $keep
eco_connect $next_gate B1 $reset_tap
eco_connect $next_gate B2 $set_flag
eco_connect $next_gate Y $next
eco_connect $flag D $next

# the port needs a buffer, as every port that switches does, and the mix has
# none. one is freed from A0: the buffer nearest the pin that sits alone
# between two nets, drives one data pin, and leaves that pin the flow's hold
# margin once its own delay is gone. its load moves to its input net.
lassign [eco_place $status_port] pin_x pin_y
set port_buffer NULL
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] || [string first $eco_prefix [$inst getName]] == 0 } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { $input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]] } {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  if { [llength [$input getITerms]] != 2 || [llength $loads] != 1 || [[lindex $loads 0] isClocked] } {
    continue
  }
  set load [lindex $loads 0]
  set hold [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slack_min]
  if { ![string is double -strict $hold] || $hold > 1e20 } {
    continue
  }
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr { max($delay, [get_property [get_pins "[$inst getName]/Y"] arrival_min_$edge] \
      - [get_property [get_pins "[$inst getName]/A"] arrival_min_$edge]) }]
  }
  if { $hold - $delay < $::env(ECO_HOLD_MARGIN) } {
    continue
  }
  lassign [eco_centre $inst] x y
  set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
  if { $port_buffer eq "NULL" || $distance < $port_distance } {
    set port_buffer $inst
    set port_distance $distance
    set port_load $load
    set port_hold [expr { $hold - $delay }]
  }
}
if { $port_buffer eq "NULL" } {
  utl::error ECO 31 "no buffer can be freed for cfg_status\[3\]"
}
puts [format "port buffer %s, %.1f um from the pin, freed from %s/%s, which keeps %.1f ps of hold" [$port_buffer getName] \
  [eco_micron $port_distance] [[$port_load getInst] getName] [[$port_load getMTerm] getName] $port_hold]
eco_connect [$port_load getInst] [[$port_load getMTerm] getName] [eco_pin_net $port_buffer A]

# the flag leaves through an inverter and the freed buffer; the tie cell of
# A0 stays, unconnected
set output [eco_spare INVx1_ASAP7_75t_R [list $flag $port_buffer]]
set flag_out [eco_new_net a1_multi_hit]
eco_connect $output A $flag_n
eco_connect $output Y $flag_out
eco_connect $port_buffer A $flag_out
foreach iterm [$status_net getITerms] {
  if { [$iterm getIoType] eq "OUTPUT" } {
    puts "cfg_status\[3\] leaves [[$iterm getInst] getName]"
    eco_disconnect $iterm
  }
}
eco_connect $port_buffer Y $status_net
puts "flag register [$flag getName] on clock net [[eco_pin_net $flag CLK] getName], reset from [$reset_tap getName]"

eco_reroute $::env(ECO_DRC_REPORT)
write_db $::env(ECO_OUT)
