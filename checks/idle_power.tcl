# idle_ratio.sh runs one session a window, passing the typical Liberty files, both levels' netlists
# and SPEF, the top's functional SDC and the window's activity in CHECK_LIBS, CHECK_LANE_NETLIST,
# CHECK_HOST_NETLIST, CHECK_LANE_SPEF, CHECK_HOST_SPEF, CHECK_SDC and CHECK_VCD, the window's name in
# CHECK_WINDOW, and where to write the activity by pin in CHECK_PINS_VCD

proc stop {text} {
    puts "power: $text"
    exit 1
}

set names {CHECK_WINDOW CHECK_PINS_VCD CHECK_LIBS CHECK_LANE_NETLIST CHECK_HOST_NETLIST CHECK_LANE_SPEF CHECK_HOST_SPEF CHECK_SDC CHECK_VCD}
foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach file [concat $::env(CHECK_LIBS) [lmap name [lrange $names 3 end] { set ::env($name) }]] {
    if {![file readable $file]} {
        stop "$file cannot be read"
    }
}
set window $::env(CHECK_WINDOW)
set vcd $::env(CHECK_VCD)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_LANE_NETLIST)
read_verilog $::env(CHECK_HOST_NETLIST)
if {![link_design -no_black_boxes irb_host]} {
    stop "the netlists do not link without black boxes"
}
read_spef $::env(CHECK_HOST_SPEF)
set lanes [get_cells * -filter "ref_name == irb_lane"]
if {[llength $lanes] != 4} {
    stop "[llength $lanes] lane instances in the top netlist, not 4"
}
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(CHECK_LANE_SPEF)
}

# port delays do not count for power, so the clock reference is left as the clock itself
set ::clock_tree_built 0
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# the simulation writes the nets of the top and lane modules, and the timer takes activity only by
# pin, so a copy of the file declares each leaf pin in its instance's scope under its net's code.
set file [open $vcd]
set header {}
set scopes {}
set declared {}
set body_at -1
while {[gets $file line] >= 0} {
    if {[regexp {^\$enddefinitions} $line]} {
        set body_at [tell $file]
        break
    }
    lappend header $line
    if {[regexp {^\$scope module (\S+) \$end} $line -> scope]} {
        lappend scopes $scope
    } elseif {[regexp {^\$upscope} $line]} {
        set scopes [lrange $scopes 0 end-1]
    } elseif {[regexp {^\$var \S+ 1 (\S+) (\S+) \$end} $line -> code name]} {
        if {[lrange $scopes 0 1] ne {irb_host_tb dut}} continue
        set net [sta::find_net [join [concat [lrange $scopes 2 end] [list [string trimleft $name \\]]] /]]
        if {$net eq "NULL"} continue
        foreach pin [get_pins -of_objects $net] {
            if {[$pin is_hierarchical]} continue
            set instance [split [get_full_name [$pin instance]] /]
            dict lappend declared [join [lrange $instance 0 end-1] /] [list [lindex $instance end] [$pin port_name] $code]
        }
    }
}
if {$body_at < 0} {
    stop "$vcd has no end of definitions"
}

set copy $::env(CHECK_PINS_VCD)
set out [open $copy w]
set scopes {}
foreach line $header {
    if {[regexp {^\$scope module (\S+) \$end} $line -> scope]} {
        lappend scopes $scope
    } elseif {[regexp {^\$upscope} $line]} {
        set parent [join [lrange $scopes 2 end] /]
        if {[lrange $scopes 0 1] eq {irb_host_tb dut} && [dict exists $declared $parent]} {
            set open ""
            foreach entry [lsort -index 0 [dict get $declared $parent]] {
                lassign $entry instance pin code
                if {$instance ne $open} {
                    if {$open ne ""} {
                        puts $out "\$upscope \$end"
                    }
                    puts $out "\$scope module $instance \$end"
                    set open $instance
                }
                puts $out "\$var wire 1 $code $pin \$end"
            }
            puts $out "\$upscope \$end"
            dict unset declared $parent
        }
        set scopes [lrange $scopes 0 end-1]
    }
    puts $out $line
}
puts $out "\$enddefinitions \$end"
seek $file $body_at
fcopy $file $out
close $file
close $out

read_vcd -scope irb_host_tb/dut $copy
file delete $copy
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    stop "unparsed activity annotation: $annotation"
}
report_power -digits 6

# standard cells alone: the SRAM macros and the pads are left out
set groups [sta::design_power [sta::cmd_scene]]
set cells [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "power %s: standard cells %.6e W, %.1f%% of pins annotated" $window $cells $share]
