# spare cells for the metal-only revision. each group is laid out around the
# centre of the registers that it serves and legalized by detailed placement.
# gate inputs and flop data inputs are tied low, and the gates keep dont_touch
# so that repair never sweeps them. spare flops stay free of dont_touch, since
# the tree builder must hang them on its leaves, and each group of them joins
# the scan chain of its nearest scan flop. every spare instance name starts
# with spare_.

global spare_prefix spare_flop_master spare_tie_master spare_inputs_per_tie spare_mix
set spare_prefix spare_
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_inputs_per_tie 12
# one unit of the mix; the kit has no 2:1 multiplexer, so AO22 stands for it
set spare_mix {NAND2x1 2 NOR2x1 2 INVx1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1}

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 971 "no master $name for the spare cells"
  }
  return $master
}

proc master_area { master } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# area of the standard cells placed so far, without taps
proc standard_cell_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]] } {
      set area [expr { $area + [master_area $master] }]
    }
  }
  return $area
}

proc instances_with_prefix { block prefix } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 973 "no instance named $prefix* to place spare cells beside"
  }
  return $found
}

proc centre_of { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

proc signal_inputs { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# the scan flop nearest to a point whose output feeds the next flop's scan input
proc nearest_chain_link { block x y } {
  global spare_prefix
  set best NULL
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] eq "NULL" || [string match ${spare_prefix}* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set successor NULL
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        set successor $iterm
      }
    }
    if { $successor eq "NULL" } {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $distance < $best_distance } {
      set best [list $inst $successor]
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 972 "no scan chain link for the spare flops"
  }
  return $best
}

# one group: gates of the mix up to an area, and scan flops, around a point
proc spare_group { block group x y area flops clock_net } {
  global spare_prefix spare_flop_master spare_tie_master spare_inputs_per_tie spare_mix
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row [[spare_master $spare_tie_master] getHeight]

  # the units of the mix that fill the area left beside the flops
  set unit_area 0.0
  foreach {name count} $spare_mix {
    set unit_area [expr { $unit_area + $count * [master_area [spare_master ${name}_ASAP7_75t_R]] }]
  }
  set flop_area [expr { $flops * [master_area [spare_master $spare_flop_master]] }]
  set units [expr { int(ceil(($area - $flop_area) / $unit_area)) }]

  set masters {}
  for { set unit 0 } { $unit < $units } { incr unit } {
    foreach {name count} $spare_mix {
      for { set k 0 } { $k < $count } { incr k } {
        lappend masters [spare_master ${name}_ASAP7_75t_R]
      }
    }
  }
  for { set k 0 } { $k < $flops } { incr k } {
    lappend masters [spare_master $spare_flop_master]
  }

  # a square of three times the group's area, in rows, for detailed placement to legalize
  set side [expr { round(sqrt(3.0 * $area) * $dbu) }]
  set left [expr { $x - $side / 2 }]
  set cursor_x $left
  set cursor_y [expr { $y - $side / 2 }]

  set tie_net NULL
  set tie_loads $spare_inputs_per_tie
  set ties 0
  set gates 0
  set spare_flops {}
  set held {}
  set counts [dict create]
  foreach master $masters {
    set kind [string tolower [lindex [split [$master getName] x] 0]]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master "${spare_prefix}${group}_${kind}_[dict get $counts $kind]"]
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    set cursor_x [expr { $cursor_x + 3 * [$master getWidth] }]
    if { $cursor_x > $left + $side } {
      set cursor_x $left
      set cursor_y [expr { $cursor_y + $row }]
    }

    set tied [expr { [$master findMTerm SI] eq "NULL" ? [signal_inputs $master] : {D} }]
    foreach pin $tied {
      if { $tie_loads >= $spare_inputs_per_tie } {
        set tie [odb::dbInst_create $block [spare_master $spare_tie_master] "${spare_prefix}${group}_tie_$ties"]
        $tie setLocation $cursor_x $cursor_y
        $tie setPlacementStatus PLACED
        lappend held $tie
        # the net's name must differ from every instance's, or netlist readers stop on it
        set tie_net [odb::dbNet_create $block "${spare_prefix}${group}_low_$ties"]
        [$tie findITerm L] connect $tie_net
        set tie_loads 0
        incr ties
      }
      [$inst findITerm $pin] connect $tie_net
      incr tie_loads
    }

    if { [$master findMTerm SI] eq "NULL" } {
      lappend held $inst
      incr gates
    } else {
      [$inst findITerm CLK] connect $clock_net
      lappend spare_flops $inst
    }
  }

  # the flops enter the chain after the nearest scan flop, in one run
  if { [llength $spare_flops] > 0 } {
    lassign [nearest_chain_link $block $x $y] link successor
    set previous [[$link findITerm QN] getNet]
    $successor disconnect
    foreach flop $spare_flops {
      [$flop findITerm SE] connect [[$link findITerm SE] getNet]
      [$flop findITerm SI] connect $previous
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
    $successor connect $previous
    puts "spare cells: $group flops follow [$link getName] in its scan chain"
  }

  # dont_touch once wired, since a held instance takes no new connection
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  puts [format "spare cells: %s, %d gates, %d flops and %d ties at %.1f %.1f um" $group $gates \
    [llength $spare_flops] $ties [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  return [expr { $gates + [llength $spare_flops] }]
}
