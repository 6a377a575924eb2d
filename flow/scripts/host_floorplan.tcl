# the die is two lane rows, the band between them and a strip of top rows at
# each edge for port buffers. its width follows from the 1.3:1 outline and must
# hold two lanes, the channel between them and the edge strips.

set band_height 123.0
set edge_strip 5.0
set channel 12.0
set aspect 1.3

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane [$db findMaster irb_lane]
if { $lane eq "NULL" } {
  utl::error FLW 941 "the lane abstract irb_lane is not loaded"
}
set lane_width [expr { double([$lane getWidth]) / $dbu }]
set lane_height [expr { double([$lane getHeight]) / $dbu }]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set die_height [expr { 2 * $lane_height + $band_height + 2 * $edge_strip }]
set die_height [expr { ceil($die_height / (2 * $row_height)) * 2 * $row_height }]
set die_width [expr { ceil($aspect * $die_height / $site_width) * $site_width }]
set needed [expr { 2 * $lane_width + $channel + 2 * $edge_strip }]
if { $die_width < $needed } {
  utl::error FLW 942 [format "a die %.1f um wide cannot hold two lanes of %.1f um and the channel" $die_width $lane_width]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
puts [format "host floorplan: lane %.3f x %.3f um, die %.3f x %.3f um" $lane_width $lane_height $die_width $die_height]

source [file join [file dirname [info script]] keep_registers.tcl]
