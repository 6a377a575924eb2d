# the channels between the lanes of a row carry only wires: the headers and
# descriptors that turn there and the clock, reset and AXI wires that leave the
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
# buffers of the south pins, which stand between 36% and 64% of the width.
# elsewhere a cell there reaches the band only on M7 over a lane, between its
# straps: repair buffers of scan paths placed 66 um from their pin left two M7
# edges over capacity at the edge of lane 3 after layout run 047, and soft
# blockages did not keep them out. the strips beyond the pins' span are
# blocked, and the taps under the blockages go with the rows' other cells.
# blocking the strips up to the channel mouth instead sent the port nets that
# climb over the lanes through the channel, whose mouth then overflowed.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die xMax] - [$die xMin] }]
set span_margin [expr { round(5.0 * $dbu) }]
set pins_left [expr { round(0.36 * $width) - $span_margin }]
set pins_right [expr { round(0.64 * $width) + $span_margin }]
set south_top [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] yMin }]]
set north_bottom [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] yMax }]]
set lanes_left [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] xMin }]]
set lanes_right [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] xMax }]]
foreach box [list \
  [list $lanes_left [$die yMin] $pins_left $south_top] \
  [list $pins_right [$die yMin] $lanes_right $south_top] \
  [list $lanes_left $north_bottom $lanes_right [$die yMax]]] {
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
puts [format "channels: edge strips blocked but for %.1f to %.1f um under the south pins, %d taps removed in all" \
  [expr { double($pins_left) / $dbu }] [expr { double($pins_right) / $dbu }] $removed_taps]
