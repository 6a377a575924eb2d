# the fences have placed the band's logic. from the clock tree on they would
# only push the tree's buffers, and those of the repairs after it, out of the
# bank pairs and lane rows, up to 80 um, so they are lifted before the tree.

set block [ord::get_db_block]
set lifted 0
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr lifted
}
puts "fences: $lifted lifted before the clock tree"

source [file join [file dirname [info script]] sram_clock_detach.tcl]
