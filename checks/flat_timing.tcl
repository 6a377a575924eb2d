# make check-flat-timing runs one session a mode and corner, passing CHECK_MODE, CHECK_CORNER, the
# corner's Liberty files in CHECK_LIBS, the top's SDC of the mode in CHECK_SDC, and the routed
# netlists and SPEF of both levels in CHECK_LANE_NETLIST, CHECK_HOST_NETLIST, CHECK_LANE_SPEF and CHECK_HOST_SPEF

proc stop {text} {
    puts "flat timing: $text"
    exit 1
}

set names {CHECK_MODE CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_LANE_NETLIST CHECK_HOST_NETLIST CHECK_LANE_SPEF CHECK_HOST_SPEF}
foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name [lrange $names 3 end] {
    if {![file readable $::env($name)]} {
        stop "$::env($name) cannot be read"
    }
}
foreach lib $::env(CHECK_LIBS) {
    if {![file readable $lib]} {
        stop "$lib cannot be read"
    }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_LANE_NETLIST)
read_verilog $::env(CHECK_HOST_NETLIST)
if {![link_design -no_black_boxes irb_host]} {
    stop "the netlists do not link without black boxes"
}

# each lane copy carries the lane's own extraction
read_spef $::env(CHECK_HOST_SPEF)
set lanes [get_cells * -filter "ref_name == irb_lane"]
if {[llength $lanes] != 4} {
    stop "[llength $lanes] lane instances in the top netlist, not 4"
}
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(CHECK_LANE_SPEF)
}

# the committed SDC, read as sign-off reads it on a routed layout
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {![llength [all_clocks]]} {
    stop "$::env(CHECK_SDC) defines no clock"
}

# port delays count from the mean clock arrival at their own level's registers, which only that
# level's sign-off can take, so port paths are kept apart and the paths between registers and
# macros are judged.
group_path -name input_ports -from [all_inputs]
group_path -name output_ports -to [all_outputs]

proc group_slacks {delay} {
    with_output_to_variable text { report_checks -path_delay $delay -format slack_only }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9]+(\.[0-9]+)?)$} [string trim $line] -> group slack]} {
            dict set slacks $group $slack
        }
    }
    return $slacks
}

foreach delay {max min} side {setup hold} {
    set slacks [group_slacks $delay]
    set inner [dict remove $slacks input_ports output_ports]
    if {![dict size $inner]} {
        stop "no $side slack between registers in the timer's report"
    }
    set worst($side) [tcl::mathfunc::min {*}[dict values $inner]]
    set ports [dict values [dict filter $slacks key *_ports]]
    set port($side) [expr {[llength $ports] ? [format %.1f [tcl::mathfunc::min {*}$ports]] : "none"}]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
puts "ports of $mode at $corner, judged at each level: setup $port(setup) ps, hold $port(hold) ps"
puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $worst(setup) $worst(hold)]
