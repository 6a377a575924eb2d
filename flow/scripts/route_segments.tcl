# the global route of a stage as segments, with what a map of its congestion
# needs beside them: the gcell grid, the routing layers and the layers that
# each macro blocks.

read_db $::env(SEGMENTS_DB)
write_global_route_segments $::env(SEGMENTS_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [open $::env(SEGMENTS_GRID) w]
puts $grid "dbu [$tech getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $grid "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set gcells [$block getGCellGrid]
puts $grid "gcell_x [$gcells getGridX]"
puts $grid "gcell_y [$gcells getGridY]"
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    puts $grid "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set blocked {}
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
      lappend blocked [$layer getName]
    }
  }
  set box [$inst getBBox]
  puts $grid "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $blocked]"
}
close $grid
