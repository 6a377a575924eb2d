# the channels between the lanes of a row carry only wires: the headers and
# descriptors that turn there, and the clock and reset wires that leave the
# south edge. the taps have cut the rows round the lanes, so each channel's row
# pieces go here, with their taps.

set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "irb_lane" } {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] { lindex $entry 1 }]

# taps and endcaps by row
set cells_by_y [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced] } {
    lassign [$inst getLocation] x y
    dict lappend cells_by_y $y $inst
  }
}

set removed_rows 0
set removed_taps 0
foreach {west east} $lanes {
  set left [[$west getBBox] xMax]
  set right [[$east getBBox] xMin]
  set bottom [[$west getBBox] yMin]
  set top [[$west getBBox] yMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top } {
      if { [dict exists $cells_by_y [$box yMin]] } {
        foreach inst [dict get $cells_by_y [$box yMin]] {
          lassign [$inst getLocation] x y
          if { $x >= [$box xMin] && $x < [$box xMax] } {
            odb::dbInst_destroy $inst
            incr removed_taps
          }
        }
      }
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
}
puts "channels: $removed_rows row pieces and $removed_taps taps removed"

# the strips between the lanes and the south and north edges hold the port
# buffers of the south pins. elsewhere a cell there reaches the band only on M7
# over a lane, between its straps: repair buffers of scan paths placed 66 um
# from their pin left two M7 edges over capacity at the edge of lane 3 after
# layout run 047, and soft blockages did not keep them out. the strips are
# blocked but for a window round each south port group, and the taps under the
# blockages go with the rows' other cells.
source [file join [file dirname [info script]] host_south_pins.tcl]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die xMax] - [$die xMin] }]
set span_margin [expr { round(5.0 * $dbu) }]
set south_top [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] yMin }]]
set north_bottom [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] yMax }]]
set lanes_left [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] xMin }]]
set lanes_right [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] xMax }]]

set windows {}
foreach name [dict keys $south_pin_groups] {
  lassign [dict get $south_pin_groups $name] from to
  lappend windows [list [expr { round($from * $width) - $span_margin }] [expr { round($to * $width) + $span_margin }]]
}
set blocked {}
set left $lanes_left
foreach window [lsort -integer -index 0 $windows] {
  lassign $window from to
  if { $from > $left } {
    lappend blocked [list $left [$die yMin] $from $south_top]
  }
  set left [expr { max($left, $to) }]
}
if { $left < $lanes_right } {
  lappend blocked [list $left [$die yMin] $lanes_right $south_top]
}
lappend blocked [list $lanes_left $north_bottom $lanes_right [$die yMax]]

foreach box $blocked {
  odb::dbBlockage_create $block {*}$box
  lassign $box left bottom right top
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if { [$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK" && [$bbox xMin] < $right && [$bbox xMax] > $left
         && [$bbox yMin] < $top && [$bbox yMax] > $bottom } {
      odb::dbInst_destroy $inst
      incr removed_taps
    }
  }
}
puts [format "channels: south strip open at %s um, %d taps removed in all" \
  [join [lmap window [lsort -integer -index 0 $windows] { format "%.1f to %.1f" {*}[lmap value $window { expr { double($value) / $dbu } }] }] ", "] \
  $removed_taps]
