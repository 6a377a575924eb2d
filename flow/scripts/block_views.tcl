# a routed level's views for the level above: an abstract LEF and one timing
# view, written in a session of its own for one corner, since with several
# corners loaded every view gets the slow corner's clock to output. the driving
# cells of the constraints are left out, or the timing model would add the
# slow corner's input buffer to every arc.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set filtered [file join $::env(VIEW_DIR) $::env(VIEW_NAME)_view.sdc]
set target [open $filtered w]
foreach line $lines {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    puts $target $line
  }
}
close $target

# the tree is built, so port delays count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]

# mean late clock arrival at the registers from the clock pin, to which the
# level above balances its tree; the view itself gives only the earliest and
# the latest register
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [string match SDFH* [get_property [$pin instance] ref_name]] } {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
}
set insertion [open $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).insertion w]
puts $insertion [format "%.1f" [expr { $total / $count }]]
close $insertion

write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib
if { $::env(VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
}
