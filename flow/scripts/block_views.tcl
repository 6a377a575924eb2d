# the lane's views for the top: an abstract LEF and one timing view, written in
# a session of their own for one corner. the driving cells of the constraints
# are left out, since the timing model would add the slow corner's input
# buffer into every arc.

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

set source [open $::env(ABSTRACT_SDC)]
set lines [split [read $source] "\n"]
close $source
set filtered [file join $::env(ABSTRACT_DIR) irb_lane_abstract.sdc]
set target [open $filtered w]
foreach line $lines {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    puts $target $line
  }
}
close $target
read_sdc $filtered

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(ABSTRACT_DIR)/irb_lane_$::env(ABSTRACT_CORNER).lib
if { $::env(ABSTRACT_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/irb_lane.lef
}
