# each lane's header and descriptor ports lie at the height of its own pins at
# the band end; those of the far lane run through the band beside them. AXI,
# clocks, resets and scan enter on the south edge.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set reach 24.0

# the band from the lanes that bound it
set band_bottom 0.0
set band_top [expr { double([$die dy]) / $dbu }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "irb_lane" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set band_bottom [expr { max($band_bottom, double([$box yMax]) / $dbu) }]
  } else {
    set band_top [expr { min($band_top, double([$box yMin]) / $dbu) }]
  }
}

proc ports_like { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL" } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc span { edge from to } {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

proc constrain_lane_ports { block prefix edge from to } {
  set all [ports_like $block ${prefix}_*]
  set bus [ports_like $block ${prefix}_data*]
  set_io_pin_constraint -pin_names $bus -region [span $edge $from $to] -group -order
  set_io_pin_constraint -pin_names [lmap name $all { if { $name in $bus } continue; set name }] \
    -region [span $edge $from $to]
}

# lanes 0 and 1 north of the band, 2 and 3 south; 0 and 2 west, 1 and 3 east
constrain_lane_ports $block hdr0 left $band_top [expr { $band_top + $reach }]
constrain_lane_ports $block hdr1 left [expr { $band_top - $reach }] $band_top
constrain_lane_ports $block hdr2 left [expr { $band_bottom - $reach }] $band_bottom
constrain_lane_ports $block hdr3 left $band_bottom [expr { $band_bottom + $reach }]
constrain_lane_ports $block desc1 right $band_top [expr { $band_top + $reach }]
constrain_lane_ports $block desc0 right [expr { $band_top - $reach }] $band_top
constrain_lane_ports $block desc3 right [expr { $band_bottom - $reach }] $band_bottom
constrain_lane_ports $block desc2 right $band_bottom [expr { $band_bottom + $reach }]

# south edge
source [file join [file dirname [info script]] host_south_pins.tcl]
proc south { groups name width } {
  lassign [dict get $groups $name] from to
  return [span bottom [expr { $from * $width }] [expr { $to * $width }]]
}

proc scan_bits { lanes top_bits } {
  set names {}
  foreach direction {scan_in scan_out} {
    foreach lane $lanes {
      for { set bit [expr { 10 * $lane }] } { $bit < 10 * $lane + 10 } { incr bit } {
        lappend names "$direction\[$bit\]"
      }
    }
    foreach bit $top_bits {
      lappend names "$direction\[$bit\]"
    }
  }
  return $names
}

# the mean x of the flops at both ends of one of the top's chains, stitched by now
proc chain_ends_x { block bit } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0.0
  set count 0
  foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      set total [expr { $total + double([lindex [[$iterm getInst] getLocation] 0]) / $dbu }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 932 "chain $bit has no flop at its ends"
  }
  return [expr { $total / $count }]
}

set middle [expr { $width / 2 }]
set_io_pin_constraint -pin_names [ports_like $block core_clk] -region [span bottom [expr { $middle - 1 }] [expr { $middle + 1 }]]
set_io_pin_constraint -pin_names [concat [ports_like $block axi_clk] [ports_like $block *_rst_n] \
  [ports_like $block scan_en] [ports_like $block test_mode]] -region [south $south_pin_groups control $width]
set_io_pin_constraint -pin_names [ports_like $block s_axi_*] -region [south $south_pin_groups axi $width]

# each of the top's chains goes to the group on the side of its end flops,
# with lanes 0 and 2 under lane 2 and lanes 1 and 3 under lane 3
set west_chains {}
set east_chains {}
for { set bit 40 } { $bit < 50 } { incr bit } {
  if { [chain_ends_x $block $bit] < $middle } {
    lappend west_chains $bit
  } else {
    lappend east_chains $bit
  }
}
puts "scan ports: top chains $west_chains west, $east_chains east"
set_io_pin_constraint -pin_names [scan_bits {0 2} $west_chains] -region [south $south_pin_groups scan_west $width] -group -order
set_io_pin_constraint -pin_names [scan_bits {1 3} $east_chains] -region [south $south_pin_groups scan_east $width] -group -order
