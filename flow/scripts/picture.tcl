foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr { double([$die xMin]) / $dbu }] [expr { double([$die yMin]) / $dbu }] \
  [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
set resolution [expr { double([$die dx]) / $dbu / $::env(PICTURE_WIDTH) }]

# cells and macros under the straps of the layers named, without rails or signal wires
gui::set_display_controls "*" visible false
foreach layer $::env(PICTURE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

save_image -area $area -resolution $resolution $::env(PICTURE_FILE)
