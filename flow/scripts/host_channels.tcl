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
