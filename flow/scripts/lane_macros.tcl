# SRAM pins all lie on one M4 edge, so the SRAMs stand in mirrored pairs whose
# pin edges face a channel of logic. the pairs line the north edge, away from
# the band, in the order in which a header reads them: the subnet pair at the
# west under which the headers enter, then the adjacency ways in pairs.

set channel 12.0
set pair_gap 6.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]

proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

set subnet [macros_of $block fakeram_256x64]
set adjacency [macros_of $block fakeram_256x128]
if { [llength $subnet] != 2 || [llength $adjacency] % 2 != 0 || [llength $adjacency] == 0 } {
  utl::error FLW 921 "expected 2 subnet SRAMs and adjacency SRAMs in pairs, found [llength $subnet] and [llength $adjacency]"
}
set pairs [list $subnet]
foreach {even odd} $adjacency {
  lappend pairs [list $even $odd]
}

# macro origins on the M4 track pitch, so that every pin lies on a track
set m4_pitch [expr { double([[[ord::get_db_tech] findLayer M4] getPitchY]) / $dbu }]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]

set x $core_left
foreach pair $pairs {
  lassign $pair west east
  set width [expr { double([[$west getMaster] getWidth]) / $dbu }]
  set height [expr { double([[$west getMaster] getHeight]) / $dbu }]
  set y [expr { floor(($core_top - $height) / $m4_pitch) * $m4_pitch }]
  set x [expr { ceil($x / $site_width) * $site_width }]
  set east_x [expr { ceil(($x + $width + $channel) / $site_width) * $site_width }]

  # MY turns the west macro's pins to face east
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
  puts [format "sram pair %s %s at x %.3f and %.3f, y %.3f" [$west getName] [$east getName] $x $east_x $y]

  set x [expr { $east_x + $width + $pair_gap }]
}

if { $x - $pair_gap > $core_right } {
  utl::error FLW 922 "the SRAM pairs need [format %.1f [expr { $x - $pair_gap - $core_left }]] um, the core is narrower"
}
