foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# A query that finds nothing only warns, and its constraint is lost without a
# trace, so every query of the file is counted as it runs.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

set faults 0
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "fault: reading stopped: $message"
  incr faults
}
foreach query $unmatched {
  puts "fault: $query matches nothing"
  incr faults
}
puts "sdc alone $::env(CHECK_CORNER): $faults faults, [llength [all_clocks]] clocks"
