add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps where the top has rows, M7 over the whole die and an
# M8 and M9 mesh whose M9 straps are the block's supply pins
define_pdn_grid -name host -voltage_domains CORE -pins M9
add_pdn_stripe -grid host -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid host -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid host -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# over the banks M6 is the band's only horizontal layer, so its straps stand
# at twice the M5 pitch to leave it the tracks of the crossing wires
add_pdn_stripe -grid host -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
set core_m7_offset 1.0
set core_m7_pitch 10.8
add_pdn_stripe -grid host -layer M7 -width 0.544 -spacing 0.128 -pitch $core_m7_pitch -offset $core_m7_offset
# straps of 1 um and wider need 1 um between them along runs of 1.8 um and more
add_pdn_stripe -grid host -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid host -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid host -layers {M1 M2}
add_pdn_connect -grid host -layers {M2 M5}
add_pdn_connect -grid host -layers {M5 M6}
# the deck wants wider V6 and V8 spacing than the default via arrays give
add_pdn_connect -grid host -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid host -layers {M7 M8}
add_pdn_connect -grid host -layers {M8 M9} -cut_pitch 0.114

# banks: M5 straps cross their M4 supply bars
define_pdn_grid -name host_bank -macro -cells {fakeram7_256x256} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid host_bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid host_bank -layers {M4 M5}
add_pdn_connect -grid host_bank -layers {M5 M6}

# lanes: M7 straps at half the core pitch land on their M6 supply pins. the
# drop to a lane's pins is the top's share, and each lane draws 45 mA that its
# M6 pins carry sideways to the nearest M7 strap of its net. each column of
# lanes gets its straps on the core grid's M7 tracks, so that every core strap
# in the strips and the band goes on as a lane strap: a strap column that
# stopped at a lane's edge would leave its gcell there with no M7 track for
# the wires that climb over the lane.
set lane_m7_pitch [expr { $core_m7_pitch / 2 }]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_columns [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "irb_lane" } {
    dict lappend lane_columns [lindex [$inst getLocation] 0] [$inst getName]
  }
}
set column 0
foreach x [lsort -integer [dict keys $lane_columns]] {
  set lane_x [expr { double($x) / $dbu }]
  set offset [expr { fmod($core_m7_offset - $lane_x, $lane_m7_pitch) }]
  # the first strap's near edge stays inside the lane
  while { $offset < 0.544 / 2 } {
    set offset [expr { $offset + $lane_m7_pitch }]
  }
  set names [dict get $lane_columns $x]
  define_pdn_grid -name host_lane_$column -macro -instances [lmap name $names { string cat ^ $name \$ }] \
    -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid host_lane_$column -layer M7 -width 0.544 -spacing 0.128 -pitch $lane_m7_pitch -offset $offset
  add_pdn_connect -grid host_lane_$column -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid host_lane_$column -layers {M7 M8}
  puts [format "lane straps: %s at %.3f um, first M7 strap %.3f um in" [join $names] $lane_x $offset]
  incr column
}
