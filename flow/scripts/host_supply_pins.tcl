# the grid builder also gives the supplies pin shapes where the M6 and M8
# straps meet the die's edges; the M9 straps alone are the block's supply
# pins, so each supply pin is made again from its M9 shapes
set block [ord::get_db_block]
foreach net_name { VDD VSS } {
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 954 "the block has no supply pin $net_name"
  }
  set kept {}
  set dropped 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getName] eq "M9" } {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr dropped
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if { ![llength $kept] } {
    utl::error FLW 955 "the supply pin $net_name has no shape on M9"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    lassign $shape layer x_min y_min x_max y_max
    odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
  }
  $bpin setPlacementStatus FIRM
  puts "supply pin $net_name: [llength $kept] shapes on M9 kept, $dropped on other layers dropped"
}
