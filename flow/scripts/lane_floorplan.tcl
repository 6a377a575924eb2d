# the lane is as tall as its tallest SRAM plus a strip of rows along the band
# edge, which carries the request, response and configuration logic under the
# SRAMs. its width gives the target utilization over cells, taps and macros,
# with every flop counted at the size of the scan flop that replaces it after
# the floorplan.

set utilization 0.53
set margin 1.08
# a derivative with fewer SRAM pairs keeps its logic beside them and sets a lower strip
set band_strip 16.0
if { [info exists ::env(LANE_BAND_STRIP)] } {
  set band_strip $::env(LANE_BAND_STRIP)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set cell_area 0.0
set macro_area 0.0
set tallest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour] } {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $width * $height }]
    set tallest_macro [expr { max($tallest_macro, $height) }]
  } else {
    set cell_area [expr { $cell_area + $width * $height }]
  }
}

# whole rows in pairs, so the lane can be placed mirrored at the top
set rows [expr { 2 * int(ceil(($tallest_macro + $band_strip) / (2 * $row_height))) }]
set core_height [expr { $rows * $row_height }]
# taps every 25 um of each row and end caps at both ends of its pieces, about
# two pieces a row beside the SRAMs
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr { double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu }]
set core_width [expr { ($cell_area + $macro_area) / $utilization / $core_height }]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set taps [expr { $rows * ($core_width / 25.0 + 4) }]
  set core_width [expr { ($cell_area + $macro_area + $taps * $tap_area) / $utilization / $core_height }]
}
set core_width [expr { ceil($core_width / $site_width) * $site_width }]

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "lane floorplan: cells %.1f um2 as scan flops, macros %.1f um2, about %.0f taps, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $taps $core_width $core_height $die_width $die_height]

source [file join [file dirname [info script]] keep_registers.tcl]
