# taps every 25 um keep each cell within the kit's 30 um of one. the tap command
# drops row pieces that it gives no tap, which would empty the SRAM channels,
# so every row piece left without a tap gets one at each end here.

set tap_master_name $::env(TAP_CELL_NAME)
set distance 25

tapcell -distance $distance -tapcell_master $tap_master_name -endcap_master $tap_master_name \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 1.0

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_master_name]

# taps by row origin
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if { [dict exists $taps_by_y $y] } {
    foreach x [dict get $taps_by_y $y] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    continue
  }
  set ends [list [$box xMin]]
  if { [$box dx] >= 2 * [$tap_master getWidth] } {
    lappend ends [expr { [$box xMax] - [$tap_master getWidth] }]
  }
  foreach x $ends {
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_${added}"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "tapcell: $added taps added in row pieces that had none"
