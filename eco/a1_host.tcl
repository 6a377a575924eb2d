# revision A1, change a: a MAC-VRF miss is trapped rather than flooded when
# the request's flag is set. the action's low bit becomes
# action[0] | (action[1] & flags) ahead of the response register, at each bank,
# with no input tied high.

source [file join [file dirname [info script]] spare_eco.tcl]

eco_read_design

# the nets that a trial rewires lose their extracted parasitics and are timed
# on estimates. the flow's own wire values keep those near the routed ones: the
# timer's default values had a 100 um wire at less than half its extracted
# capacitance.
source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]

set banks {}
foreach inst [[eco_block] getInsts] {
  if { [regexp {^(.*)\.u_compare\.response_action\[0\]$} [eco_plain_name $inst] -> bank] } {
    lappend banks $bank
  }
}
if { [llength $banks] == 0 } {
  utl::error ECO 20 "no bank compare registers"
}

# ways to build the low bit from the spare mix. low is the old low bit, high
# the miss bit and flags the request's flag. a second stage of "invert" is any
# spare inverter, NAND2 or NOR2 with its inputs joined.
set forms {
  {{AO22x1 {A1 high A2 flags B1 low B2 low Y out}}}
  {{AO22x1 {A1 low A2 low B1 high B2 flags Y out}}}
  {{AOI22x1 {A1 high A2 flags B1 low B2 low Y inverse}} invert}
  {{AOI22x1 {A1 low A2 low B1 high B2 flags Y inverse}} invert}
  {{OAI22x1 {A1 low A2 high B1 low B2 flags Y inverse}} invert}
  {{OAI22x1 {A1 high A2 low B1 flags B2 low Y inverse}} invert}
}
set inverters {INVx1 NAND2x1 NOR2x1}
set first_stage_count 10
set second_stage_count 2
# each gate beyond the first must gain this much slack to be taken
set stage_cost 1.0

# a build's worth: the least setup slack of both action bits at either corner,
# while their hold slack stays above a floor. estimates of new wires err
# towards long delays, so the floor leaves room for a shorter routed wire.
# slack beyond a margin does not pay for a further gate, since estimates of
# long wires were seen to err by 15 ps either way. between equals the higher
# slack wins, then the shorter wire.
set hold_floor 30.0
set setup_margin 50.0
proc build_score { registers } {
  global hold_floor setup_margin
  set setup {}
  set hold {}
  foreach register $registers {
    lassign [eco_slack $register D] register_setup register_hold
    lappend setup $register_setup
    lappend hold $register_hold
  }
  set setup [tcl::mathfunc::min {*}$setup]
  set hold [tcl::mathfunc::min {*}$hold]
  if { $hold < $hold_floor } {
    return [list [expr { min($setup, $hold) - 1000.0 }] $setup $hold]
  }
  return [list [expr { min($setup, $setup_margin) }] $setup $hold]
}

proc better { this that } {
  foreach a $this b $that {
    if { $a != $b } {
      return [expr { $a > $b }]
    }
  }
  return 0
}

proc master_of { short } {
  return ${short}_ASAP7_75t_R
}

proc inverter_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" } {
      lappend pins [[$iterm getMTerm] getName] [expr { [$iterm getIoType] eq "INPUT" ? "inverse" : "out" }]
    }
  }
  return $pins
}

# a free spare of the same function as a gate, with the same pins and all
# inputs on nets, or nothing
proc copy_master { inst } {
  if { $inst eq "NULL" || ![regexp {^([A-Z]+[0-9]*)x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> function] } {
    return {}
  }
  set master [master_of ${function}x1]
  if { [llength [eco_spares $master]] == 0 } {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [[[ord::get_db] findMaster $master] findMTerm [[$iterm getMTerm] getName]] eq "NULL" ||
         ([$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL") } {
      return {}
    }
  }
  return $master
}

# the connections of a build: each gate's pins by role, and the sink moved onto
# the new low bit. the roles out, inverse and miss are new nets.
proc build_edits { build nets } {
  set edits {}
  foreach gate [dict get $build gates] {
    lassign $gate inst pins
    foreach {pin role} $pins {
      lappend edits [list $inst $pin [dict get $nets $role]]
    }
  }
  lappend edits [list [dict get $build sink] [dict get $build sink_pin] [dict get $nets out]]
  return $edits
}

# every build is tried on the timer before the router sees any edit: each
# place on the low bit's buffer chain where the new gate can go in, each net of
# the miss bit's and flag's chains as the tap, every form and the spares
# nearest to the nets it joins. a gate can go in ahead of a buffer only if all
# that the buffer drives leads to the register alone. where the miss bit's
# wire to its own register is long and slow, a spare copy of its gate can
# feed the new gate alone.
set trial_nets [dict create]
foreach role {out inverse miss} {
  dict set trial_nets $role [eco_new_net a1_trial_$role]
}
set builds [dict create]
foreach bank [lsort -dictionary $banks] {
  set low_register [eco_register $bank.u_compare.response_action\[0\]]
  set high_register [eco_register $bank.u_compare.response_action\[1\]]
  set flags_register [eco_register $bank.u_compare.response_flags]
  set registers [list $low_register $high_register]
  lassign [eco_slack $low_register D] low_setup low_hold
  lassign [eco_slack $high_register D] high_setup high_hold
  puts [format "%s A0, worst of both corners: action\[0\] setup %.1f hold %.1f ps, action\[1\] setup %.1f hold %.1f ps" \
    $bank $low_setup $low_hold $high_setup $high_hold]

  set insertions {}
  foreach point [eco_chain $low_register D] {
    lappend insertions $point
    if { [llength [[lindex $point 0] getITerms]] != 2 } {
      break
    }
  }
  set flags_taps [lmap point [eco_chain $flags_register D] { lindex $point 0 }]

  # sources of the miss bit: {roles gates place}
  set high_sources {}
  set high_chain [eco_chain $high_register D]
  foreach point $high_chain {
    set net [lindex $point 0]
    lappend high_sources [list [dict create high $net] {} [eco_place $net]]
  }
  set miss_gate [eco_driver [lindex $high_chain end 0]]
  set miss_master [copy_master $miss_gate]
  if { $miss_master ne {} } {
    set copy_roles [dict create]
    set copy_pins {}
    foreach iterm [$miss_gate getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { [$iterm getIoType] eq "INPUT" } {
        dict set copy_roles miss_$pin [$iterm getNet]
        lappend copy_pins $pin miss_$pin
      } else {
        lappend copy_pins $pin miss
      }
    }
    foreach copy [eco_spare_candidates $miss_master [list [eco_centre $miss_gate]] 3] {
      lappend high_sources [list $copy_roles [list [list $copy $copy_pins]] [eco_centre $copy]]
    }
  }

  set best {}
  set trials 0
  foreach insertion $insertions {
    lassign $insertion low_net sink sink_pin
    set low_place [eco_place $low_net]
    set sink_place [eco_centre $sink]
    foreach flags_net $flags_taps {
      foreach source $high_sources {
        lassign $source source_roles prefix high_place
        set roles [dict merge $trial_nets [dict create low $low_net flags $flags_net] $source_roles]
        if { [llength $prefix] } {
          dict set roles high [dict get $trial_nets miss]
        }
        set late_place [expr { $low_setup <= $high_setup ? $low_place : $high_place }]
        foreach form $forms {
          if { [llength $prefix] && [llength $form] > 1 } {
            continue
          }
          lassign [lindex $form 0] short pins
          set firsts [eco_spare_candidates [master_of $short] [list $low_place $high_place $sink_place] $first_stage_count]
          foreach place [list $sink_place $late_place] {
            foreach inst [eco_spare_candidates [master_of $short] [list $place] 3] {
              if { $inst ni $firsts } {
                lappend firsts $inst
              }
            }
          }
          foreach first $firsts {
            set seconds {{}}
            if { [llength $form] > 1 } {
              set found {}
              foreach inverter $inverters {
                foreach inst [eco_spare_candidates [master_of $inverter] [list [eco_centre $first] $sink_place] $second_stage_count] {
                  lappend found [list $inst [eco_distance $inst [list [eco_centre $first] $sink_place]]]
                }
              }
              set seconds [lmap entry [lrange [lsort -integer -index 1 $found] 0 [expr { $second_stage_count - 1 }]] { lindex $entry 0 }]
            }
            foreach second $seconds {
              set gates [list {*}$prefix [list $first $pins]]
              set length [eco_distance $first [list $low_place $high_place $sink_place]]
              if { $second ne "" } {
                lappend gates [list $second [inverter_pins $second]]
                incr length [eco_distance $second [list [eco_centre $first] $sink_place]]
              }
              if { [llength $prefix] } {
                incr length [eco_distance [lindex $prefix 0 0] [list [eco_centre $miss_gate]]]
              }
              set build [dict create gates $gates roles $roles sink $sink sink_pin $sink_pin length $length \
                copy [llength $prefix]]
              set undo [eco_try [build_edits $build $roles]]
              lassign [build_score $registers] score setup hold
              eco_undo $undo
              incr trials
              set score [expr { $score - $stage_cost * ([llength $gates] - 1) }]
              set rank [list $score $setup [expr { -$length }]]
              if { $best eq {} || [better $rank [dict get $best rank]] } {
                set best [dict merge $build [dict create rank $rank setup $setup hold $hold]]
              }
            }
          }
        }
      }
    }
  }
  if { $best eq {} } {
    utl::error ECO 21 "no spare build for $bank"
  }
  foreach gate [dict get $best gates] {
    eco_claim [lindex $gate 0]
  }
  dict set builds $bank $best
  set roles [dict get $best roles]
  set taps [lmap role {low high flags} { [dict get $roles $role] getName }]
  if { [dict get $best copy] } {
    lset taps 1 "a copy of [$miss_gate getName]"
  }
  puts [format "%s: %d builds tried, the best %s into %s/%s from %s, %.1f um from what it joins, on estimates setup %.1f hold %.1f ps" \
    $bank $trials [join [lmap gate [dict get $best gates] { format "%s (%s)" [[lindex $gate 0] getName] [[[lindex $gate 0] getMaster] getName] }] ", "] \
    [[dict get $best sink] getName] [dict get $best sink_pin] [join $taps ", "] \
    [eco_micron [dict get $best length]] [dict get $best setup] [dict get $best hold]]
}
dict for {role net} $trial_nets {
  odb::dbNet_destroy $net
}

eco_begin

foreach bank [dict keys $builds] {
  set build [dict get $builds $bank]
  regexp {\[([0-9]+)\]} $bank -> number
  set nets [dict get $build roles]
  set used [concat {*}[lmap gate [dict get $build gates] { dict values [lindex $gate 1] }]]
  foreach role {out inverse miss} {
    if { $role in $used || $role eq "out" } {
      dict set nets $role [eco_new_net [expr { $role eq "out" ? "a1_trap_bank$number" : "a1_trap_bank${number}_$role" }]]
    }
  }
  if { [dict get $build copy] } {
    dict set nets high [dict get $nets miss]
  }
  foreach edit [build_edits $build $nets] {
    eco_connect {*}$edit
  }
}

eco_reroute $::env(ECO_DRC_REPORT)
write_db $::env(ECO_OUT)
