# lanes 0 and 1 lie north of the band in R0 and lanes 2 and 3 south of it in
# MX, so every lane faces the band with its request, response and configuration
# pins. the eight banks stand in one row across the band as four mirrored
# pairs, each pair centred in its quarter of the die. above the banks a strip
# is kept free of cells for the headers and descriptors that cross the band.
# the channel between the lanes of a row is at most 12 um. its mouth carries
# the 384 header and descriptor wires that turn there, so the AXI and scan
# ports are placed where their wires climb over a lane instead.

set edge_strip 5.0
set channel 12.0
set pin_channel 14.0
set crossing_strip 10.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]

proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc size_of { inst } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

proc place { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lassign [$inst getLocation] placed_x placed_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] $orientation \
    [expr { double($placed_x) / $dbu }] [expr { double($placed_y) / $dbu }]]
}

# lanes
set lanes [macros_of $block irb_lane]
if { [llength $lanes] != 4 } {
  utl::error FLW 951 "expected 4 lanes, found [llength $lanes]"
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set west_x [expr { ($die_width - 2 * $lane_width - $channel) / 2 }]
set east_x [expr { $west_x + $lane_width + $channel }]
set north_y [expr { $die_height - $edge_strip - $lane_height }]
set south_y $edge_strip
place [lindex $lanes 0] $west_x $north_y R0
place [lindex $lanes 1] $east_x $north_y R0
place [lindex $lanes 2] $west_x $south_y MX
place [lindex $lanes 3] $east_x $south_y MX

# the placer snaps each lane to a grid of 48 nm, which can widen the channel
# past its width; the east lanes then step west by one grid step at a time
set grid_step 0.048
proc channel_of { west east lane_width } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { double([lindex [$east getLocation] 0] - [lindex [$west getLocation] 0]) / $dbu - $lane_width }]
}
foreach { west east y orientation } [list [lindex $lanes 0] [lindex $lanes 1] $north_y R0 \
                                          [lindex $lanes 2] [lindex $lanes 3] $south_y MX] {
  set x $east_x
  for { set step 0 } { [channel_of $west $east $lane_width] > $channel + 1e-6 && $step < 4 } { incr step } {
    set x [expr { $x - $grid_step }]
    # the placer locks what it places
    $east setPlacementStatus PLACED
    place $east $x $y $orientation
  }
  set width [channel_of $west $east $lane_width]
  if { $width > $channel + 1e-6 } {
    utl::error FLW 953 [format "the channel east of %s stays %.3f um wide" [$west getName] $width]
  }
  puts [format "channel east of %s: %.3f um" [$west getName] $width]
}

# banks
set banks [macros_of $block fakeram7_256x256]
if { [llength $banks] != 8 } {
  utl::error FLW 952 "expected 8 banks, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set band_bottom [expr { $south_y + $lane_height }]
set band_top $north_y
set edge_rows [expr { ($band_top - $band_bottom - $bank_height - $crossing_strip) / 2 }]
set bank_y [expr { $band_bottom + $edge_rows }]
set pair_width [expr { 2 * $bank_width + $pin_channel }]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set centre [expr { $die_width * (2 * $pair + 1) / 8.0 }]
  set x [expr { $centre - $pair_width / 2 }]
  # MY turns the west bank's pins to face east
  place [lindex $banks [expr { 2 * $pair }]] $x $bank_y MY
  place [lindex $banks [expr { 2 * $pair + 1 }]] [expr { $x + $bank_width + $pin_channel }] $bank_y R0
}

proc remove_rows { block x_min y_min x_max y_max } {
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] > $y_min && [$box yMin] < $y_max && [$box xMax] > $x_min && [$box xMin] < $x_max } {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  return $removed
}

# the crossing strip, free of cells across the whole band: its rows go, so it
# gets neither cells nor taps
set strip_bottom [expr { round(($bank_y + $bank_height) * $dbu) }]
set strip_top [expr { $strip_bottom + round($crossing_strip * $dbu) }]
set removed [remove_rows $block [$die xMin] $strip_bottom [$die xMax] $strip_top]
puts [format "crossing strip from %.3f to %.3f um, %d rows removed" \
  [expr { double($strip_bottom) / $dbu }] [expr { double($strip_top) / $dbu }] $removed]
