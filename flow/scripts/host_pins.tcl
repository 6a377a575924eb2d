# each lane's header and descriptor ports lie at the height of its own pins at
# the band end; those of the far lane run through the band beside them. AXI,
# clocks, resets and scan enter on the south edge, the core clock in the
# channel between lanes 2 and 3.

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
set middle [expr { $width / 2 }]
set_io_pin_constraint -pin_names [ports_like $block core_clk] -region [span bottom [expr { $middle - 1 }] [expr { $middle + 1 }]]
set_io_pin_constraint -pin_names [concat [ports_like $block axi_clk] [ports_like $block *_rst_n] \
  [ports_like $block scan_en] [ports_like $block test_mode]] \
  -region [span bottom [expr { $middle - 5 }] [expr { $middle + 5 }]]
set_io_pin_constraint -pin_names [ports_like $block s_axi_*] \
  -region [span bottom [expr { 0.36 * $width }] [expr { 0.48 * $width }]]
set_io_pin_constraint -pin_names [ports_like $block scan_in*] \
  -region [span bottom [expr { 0.52 * $width }] [expr { 0.58 * $width }]] -group -order
set_io_pin_constraint -pin_names [ports_like $block scan_out*] \
  -region [span bottom [expr { 0.58 * $width }] [expr { 0.64 * $width }]] -group -order
