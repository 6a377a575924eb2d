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
# synchronized reset. synthesis splits the select into gates, so the reset is
# the first net that rst_n, test_mode and rst_q all reach. a gate that only
# rst_n and test_mode reach carries the test branch alone, which is 0 in
# functional mode.
proc fanout_depths { source } {
  set depths [dict create [$source getName] [list 0 NULL]]
  set nets [list $source]
  for { set depth 1 } { $depth <= 4 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm getIoType] ne "INPUT" || [[$inst getMaster] findMTerm CLK] ne "NULL" } {
          continue
        }
        foreach output [$inst getITerms] {
          set load [$output getNet]
          if { [$output getIoType] eq "OUTPUT" && $load ne "NULL" && ![dict exists $depths [$load getName]] } {
            dict set depths [$load getName] [list $depth $iterm]
            lappend next $load
          }
        }
      }
    }
    set nets $next
  }
  return $depths
}
set reset_sources [list [[$block findBTerm rst_n] getNet] [[$block findBTerm test_mode] getNet] \
  [eco_pin_net [eco_register rst_q] QN]]
lassign [lmap source $reset_sources { fanout_depths $source }] from_reset from_test from_sync
set select {}
dict for {name reached} $from_reset {
  if { [dict exists $from_test $name] && [dict exists $from_sync $name] } {
    lappend select [list [expr { max([lindex $reached 0], [lindex [dict get $from_test $name] 0], \
      [lindex [dict get $from_sync $name] 0]) }] $name]
  }
}
set select [lsort -integer -index 0 $select]
if { [llength $select] == 0 || [llength $select] > 1 && [lindex $select 0 0] == [lindex $select 1 0] } {
  utl::error ECO 30 "no single first net that rst_n, test_mode and rst_q reach"
}
set reset [$block findNet [lindex $select 0 1]]

# the flag needs the reset active low, so every gate from rst_n to the select
# must keep its sense
set net $reset
set sense positive_unate
while { [set input [lindex [dict get $from_reset [$net getName]] 1]] ne "NULL" } {
  set inst [$input getInst]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq $net } {
      set driven $iterm
    }
  }
  set arc [get_timing_edges -from [get_pins [$inst getName]/[[$input getMTerm] getName]] \
    -to [get_pins [$inst getName]/[[$driven getMTerm] getName]]]
  set arc_sense [get_property [lindex $arc 0] sense]
  if { $arc_sense eq "negative_unate" } {
    set sense [expr { $sense eq "positive_unate" ? "negative_unate" : "positive_unate" }]
  } elseif { $arc_sense ne "positive_unate" } {
    utl::error ECO 32 "[$inst getName] has no single sense from rst_n"
  }
  set net [$input getNet]
}
if { $sense ne "positive_unate" } {
  utl::error ECO 33 "the reset select [$reset getName] inverts rst_n"
}
puts "core reset: [$reset getName], [lindex $select 0 0] gates from rst_n, test_mode and rst_q"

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

# the flag leaves through an inverter and the freed buffer. the tie cell of
# A0 keeps a net of its own, because a cell with no connection drops out of a
# written netlist and would read as removed.
set output [eco_spare INVx1_ASAP7_75t_R [list $flag $port_buffer]]
set flag_out [eco_new_net a1_multi_hit]
eco_connect $output A $flag_n
eco_connect $output Y $flag_out
eco_connect $port_buffer A $flag_out
foreach iterm [$status_net getITerms] {
  if { [$iterm getIoType] eq "OUTPUT" } {
    puts "cfg_status\[3\] leaves [[$iterm getInst] getName]"
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] [eco_new_net a1_status_low]
  }
}
eco_connect $port_buffer Y $status_net
puts "flag register [$flag getName] on clock net [[eco_pin_net $flag CLK] getName], reset from [$reset_tap getName]"

eco_reroute $::env(ECO_DRC_REPORT)
write_db $::env(ECO_OUT)
