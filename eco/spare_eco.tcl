# steps that both revision A1 layout changes share. a change takes free spare
# cells, moves their inputs from the tie nets onto the tapped nets, and has
# only the nets that it touched routed again. no instance is added, moved or
# resized.

set eco_prefix spare_
set eco_claimed [dict create]
set eco_touched [dict create]

# A0 at the slow and fast corners on its extracted wires, timed as the flow
# times it, with the test pins free so that shift paths count for hold
proc eco_read_design {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(ECO_DB)
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(ECO_SPEF)
  source $::env(ECO_ROUTING_TCL)
}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_micron { value } {
  return [expr { double($value) / [[eco_block] getDbUnitsPerMicron] }]
}

# instance names keep the escapes of the netlist and a suffix from synthesis,
# as in u_output.clear_bits\[3\]$_DFF_P_
proc eco_plain_name { inst } {
  set name [string map {\\ {}} [$inst getName]]
  return [lindex [split $name {$}] 0]
}

proc eco_register { name } {
  set found {}
  foreach inst [[eco_block] getInsts] {
    if { [eco_plain_name $inst] eq $name && [[$inst getMaster] findMTerm CLK] ne "NULL" } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error ECO 1 "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc eco_pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error ECO 2 "[$inst getName]/$pin is on no net"
  }
  return $net
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the points from a pin back through the buffers that drive it, each a net and
# the pin that it feeds: {net inst pin}, the given pin first
proc eco_chain { inst pin } {
  set points {}
  while 1 {
    set net [eco_pin_net $inst $pin]
    lappend points [list $net $inst $pin]
    set inst [eco_driver $net]
    if { $inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] } {
      return $points
    }
    set pin A
  }
}

proc eco_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the place of an instance, a port or the driver of a net
proc eco_place { object } {
  switch [$object getTypeName] {
    dbInst {
      return [eco_centre $object]
    }
    dbBTerm {
      set box [$object getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    dbNet {
      foreach iterm [$object getITerms] {
        if { [$iterm getIoType] eq "OUTPUT" } {
          return [eco_centre [$iterm getInst]]
        }
      }
      foreach bterm [$object getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return [eco_place $bterm]
        }
      }
      utl::error ECO 3 "net [$object getName] has no driver"
    }
  }
  utl::error ECO 4 "no place for [$object getTypeName]"
}

proc eco_tie_net { net } {
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH} } {
      return 1
    }
  }
  return 0
}

# a spare is free while its data inputs are all on ties and its gate output
# drives nothing; a spare flop's output always feeds the scan chain
proc eco_free { inst } {
  set master [$inst getMaster]
  set flop [expr { [$master findMTerm SI] ne "NULL" }]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { [$iterm getIoType] eq "INPUT" } {
      if { ($flop && $pin eq "D" || !$flop) && ![eco_tie_net $net] } {
        return 0
      }
    } elseif { !$flop && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      return 0
    }
  }
  return 1
}

# the spares that are free when first asked for, by master. a spare leaves
# the list only by a claim, since a change wires no spare that it has not
# claimed.
proc eco_spares { master_name } {
  global eco_prefix eco_spare_lists
  if { ![info exists eco_spare_lists] } {
    set eco_spare_lists [dict create]
    foreach inst [[eco_block] getInsts] {
      if { [string first $eco_prefix [$inst getName]] == 0 && [eco_free $inst] } {
        dict lappend eco_spare_lists [[$inst getMaster] getName] $inst
      }
    }
  }
  if { ![dict exists $eco_spare_lists $master_name] } {
    return {}
  }
  return [dict get $eco_spare_lists $master_name]
}

proc eco_distance { inst places } {
  lassign [eco_centre $inst] x y
  set distance 0
  foreach place $places {
    lassign $place px py
    incr distance [expr { abs($x - $px) + abs($y - $py) }]
  }
  return $distance
}

# the free spares of a master, fewest first by summed distance to the places
proc eco_spare_candidates { master_name places count } {
  global eco_claimed
  set found {}
  foreach inst [eco_spares $master_name] {
    if { [dict exists $eco_claimed [$inst getName]] } {
      continue
    }
    lappend found [list $inst [eco_distance $inst $places]]
  }
  return [lmap entry [lrange [lsort -integer -index 1 $found] 0 [expr { $count - 1 }]] { lindex $entry 0 }]
}

proc eco_claim { inst } {
  global eco_claimed
  dict set eco_claimed [$inst getName] 1
}

# the free spare of a master whose summed distance to the given objects is
# least, so that it lies on the way between them
proc eco_spare { master_name objects } {
  set places [lmap object $objects { eco_place $object }]
  set best [lindex [eco_spare_candidates $master_name $places 1] 0]
  if { $best eq "" } {
    utl::error ECO 5 "no free spare $master_name"
  }
  eco_claim $best
  lassign [eco_centre $best] x y
  puts [format "spare %s (%s) at %.2f %.2f um, %.1f um in all from what it joins" [$best getName] $master_name \
    [eco_micron $x] [eco_micron $y] [eco_micron [eco_distance $best $places]]]
  return $best
}

proc eco_touch { net } {
  global eco_touched
  if { $net ne "NULL" } {
    dict set eco_touched [$net getName] 1
  }
}

# a held spare takes no new connection, so dont_touch is lifted around an edit
proc eco_disconnect { iterm } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  eco_touch [$iterm getNet]
  $iterm disconnect
  $inst setDoNotTouch $held
}

proc eco_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error ECO 6 "[$inst getName] has no pin $pin"
  }
  if { [$iterm getNet] ne "NULL" } {
    eco_disconnect $iterm
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $held
  eco_touch $net
}

proc eco_new_net { name } {
  if { [[eco_block] findNet $name] ne "NULL" || [[eco_block] findInst $name] ne "NULL" } {
    utl::error ECO 7 "the name $name is taken"
  }
  return [odb::dbNet_create [eco_block] $name]
}

proc eco_slack { inst pin } {
  set sta_pin [get_pins "[$inst getName]/$pin"]
  return [list [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
}

# a trial edit, {inst pin net} each, that eco_undo takes back. it is made
# before eco_begin, so that the router never sees it.
proc eco_try { edits } {
  set undo {}
  foreach edit $edits {
    lassign $edit inst pin net
    set iterm [$inst findITerm $pin]
    lappend undo [list $iterm [$iterm getNet]]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  return $undo
}

proc eco_undo { undo } {
  foreach entry [lreverse $undo] {
    lassign $entry iterm net
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if { $net ne "NULL" } {
      $iterm connect $net
    }
    $inst setDoNotTouch $held
  }
}

# every instance with its master, place and orientation
proc eco_layout {} {
  set cells [dict create]
  foreach inst [[eco_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_begin {} {
  global eco_start
  set eco_start [eco_layout]
  global_route -start_incremental
}

# the touched nets lose their wires and are routed again. the router cures
# antennas with metal alone, since A1 may add no diode.
proc eco_reroute { drc_report } {
  global eco_touched eco_start
  set block [eco_block]
  foreach name [lsort [dict keys $eco_touched]] {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
      dict unset eco_touched $name
      puts "net $name is left empty and removed"
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bridge_antennas -verbose 1
  puts "rerouted nets ([dict size $eco_touched]): [lsort [dict keys $eco_touched]]"
  set violations [drt::detailed_route_num_drvs]
  puts "routing violations: $violations"
  if { $violations > 0 } {
    utl::error ECO 11 "$violations routing violations are left, see $drc_report"
  }

  set end [eco_layout]
  if { [dict size $end] != [dict size $eco_start] } {
    utl::error ECO 8 "[dict size $eco_start] instances before the change and [dict size $end] after it"
  }
  dict for {name cell} $eco_start {
    if { ![dict exists $end $name] || [dict get $end $name] ne $cell } {
      utl::error ECO 9 "$name changed: $cell became [expr { [dict exists $end $name] ? [dict get $end $name] : {nothing} }]"
    }
  }
  puts "instances: [dict size $end], none added, moved or resized"

  set unrouted {}
  foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      lappend unrouted $name
    }
  }
  if { [llength $unrouted] } {
    utl::error ECO 10 "nets left without wires: $unrouted"
  }
  set antennas [check_antennas]
  puts "antenna violations: $antennas"
  if { $antennas > 0 } {
    utl::error ECO 12 "$antennas antenna violations are left"
  }
}
