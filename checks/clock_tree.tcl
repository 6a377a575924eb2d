# make check-clock-tree runs one session a corner in func, passing CHECK_CORNER, the corner's Liberty
# files in CHECK_LIBS, the top's functional SDC in CHECK_SDC, and the routed netlists and SPEF of both
# levels in CHECK_LANE_NETLIST, CHECK_HOST_NETLIST, CHECK_LANE_SPEF and CHECK_HOST_SPEF

proc stop {text} {
    puts "clock tree: $text"
    exit 1
}

set names {CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_LANE_NETLIST CHECK_HOST_NETLIST CHECK_LANE_SPEF CHECK_HOST_SPEF}
foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach file [concat $::env(CHECK_LIBS) [lmap name [lrange $names 2 end] { set ::env($name) }]] {
    if {![file readable $file]} {
        stop "$file cannot be read"
    }
}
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
set lanes [lsort [lmap lane [get_cells * -filter "ref_name == irb_lane"] { get_full_name $lane }]]
if {[llength $lanes] != 4} {
    stop "[llength $lanes] lane instances in the top netlist, not 4"
}
foreach lane $lanes {
    read_spef -path $lane $::env(CHECK_LANE_SPEF)
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach clock {core_clk axi_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
        stop "$::env(CHECK_SDC) defines no $clock"
    }
}

# rising-edge arrival midway between early and late, from the clock's port
proc arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        stop "no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# register groups
# Flops count by their clock pins. SRAM macros and clock gates are sinks of the tree but no registers
# here, and any other cell on a register clock pin stops the check, since its place in the tree is unknown.
set port(core_clk) [arrival core_clk [get_ports core_clk]]
set port(axi_clk) [arrival axi_clk [get_ports axi_clk]]
set left_out {}
foreach clock {core_clk axi_clk} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {![string match SDFH* $master] && ![string match DFF* $master]} {
            set library_cell [get_property $cell liberty_cell]
            if {[get_property $library_cell is_memory] || [get_property $library_cell is_clock_gate]} {
                dict incr left_out "$master $clock"
                continue
            }
            stop "register [get_full_name $cell] of $master is neither a flop, an SRAM nor a clock gate"
        }
        set name [get_full_name $pin]
        set group top
        foreach lane $lanes {
            if {[string match $lane/* $name]} {
                set group $lane
            }
        }
        dict lappend arrivals "$clock $group" [expr {[arrival $clock $pin] - $port($clock)}]
    }
}
foreach group [concat [lmap lane $lanes { list core_clk $lane }] {{core_clk top} {axi_clk top}}] {
    if {![dict exists $arrivals $group]} {
        stop "no $group registers"
    }
    set values [dict get $arrivals $group]
    dict set count $group [llength $values]
    dict set mean $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set all [concat {*}[dict values [dict filter $arrivals key "core_clk *"]]]
set block_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
foreach lane $lanes {
    set pin_arrival($lane) [expr {[arrival core_clk [get_pins $lane/core_clk]] - $port(core_clk)}]
}

puts "clock tree, func at $corner: rising-edge arrival midway between early and late, from the clock's port"
puts [format "  %-36s %9s %12s" "registers" "count" "arrival ps"]
foreach lane $lanes {
    puts [format "  %-36s %9s %12.1f" "$lane clock pin" - $pin_arrival($lane)]
    puts [format "  %-36s %9d %12.1f" "$lane core_clk" [dict get $count "core_clk $lane"] [dict get $mean "core_clk $lane"]]
}
puts [format "  %-36s %9d %12.1f" "top core_clk" [dict get $count "core_clk top"] [dict get $mean "core_clk top"]]
puts [format "  %-36s %9d %12.1f" "top axi_clk" [dict get $count "axi_clk top"] [dict get $mean "axi_clk top"]]
puts [format "  %-36s %9d %12.1f" "block core_clk" [llength $all] $block_mean]
dict for {kind number} $left_out {
    puts [format "  %-36s %9d %12s" "left out: $kind" $number -]
}

# figures
foreach lane $lanes {
    lappend figures insertion_lane $lane [expr {[dict get $mean "core_clk $lane"] - $pin_arrival($lane)}]
}
lappend figures insertion_block core_clk $block_mean
foreach lane $lanes {
    lappend figures balance_lane $lane [expr {[dict get $mean "core_clk $lane"] - [dict get $mean "core_clk top"]}]
}
lappend figures balance_axi axi_clk [expr {[dict get $mean "axi_clk top"] - [dict get $mean "core_clk top"]}]

# skew between flops
# report_clock_skew pairs every sink that has a check and adds the uncertainty and CRPR. Clock gates
# lose their enable checks here and SRAMs every arc, cut on the library cell pin pair by pin pair,
# because the report still counts the checks of a cut instance or of a library cell cut whole.
foreach cell [get_cells -hier * -filter "is_hierarchical == 0"] {
    dict lappend masters [get_property $cell ref_name] $cell
}
set cut {}
dict for {master cells} $masters {
    set arcs {}
    set checks {}
    foreach edge [get_timing_edges -of_objects [lindex $cells 0]] {
        set pins [lmap end {from_pin to_pin} { get_property [get_property $edge $end] lib_pin_name }]
        lappend arcs $pins
        if {[regexp { (setup|hold|recovery|removal)$} [get_property $edge full_name]]} {
            lappend checks $pins
        }
    }
    if {![llength $checks] || [string match SDFH* $master] || [string match DFF* $master]} {
        continue
    }
    set library_cell [get_property [lindex $cells 0] liberty_cell]
    if {[get_property $library_cell is_memory]} {
        set kind "all arcs"
    } elseif {[get_property $library_cell is_clock_gate]} {
        set arcs $checks
        set kind "checks"
    } else {
        stop "cells of $master have timing checks but are neither flops, SRAMs nor clock gates"
    }
    foreach pins [lsort -unique $arcs] {
        set_disable_timing -from [lindex $pins 0] -to [lindex $pins 1] $library_cell
    }
    lappend cut [format "  %-36s %9d %12s" "skew cut: $master $kind" [llength $cells] -]
}

# The skew is taken between arrivals as defined above, midway between early and late: the derates and
# the uncertainty, which the timer's skew report would add, are set aside here, since the slack already
# carries them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Each worst pair must be two flops that a timed path joins, or the figure is not the flops' skew.
set pairs {}
foreach check {setup hold} delay {max min} {
    with_output_to_variable text { report_clock_skew -$check -clocks core_clk -digits 3 }
    if {![regexp "(-?\[0-9.\]+) $check skew" $text -> skew]
        || ![regexp {(-?[0-9.]+) source latency (\S+)} $text -> source source_pin]
        || ![regexp {(-?[0-9.]+) target latency (\S+)} $text -> target target_pin]} {
        stop "no $check skew of core_clk with its pair in the timer's report"
    }
    foreach pin [list $source_pin $target_pin] {
        set master [get_property [[get_pins $pin] instance] ref_name]
        if {![string match SDFH* $master] && ![string match DFF* $master]} {
            stop "the worst $check pair ends at $pin of $master, which is no flop"
        }
    }
    if {[catch {find_timing_paths -from [get_pins $source_pin] -to [[get_pins $target_pin] instance] \
        -path_delay $delay -group_path_count 1} paths] || ![llength $paths]} {
        stop "no timed path from $source_pin to the flop of $target_pin"
    }
    lappend pairs [format "skew %s at %s: launch %.1f ps at %s, capture %.1f ps at %s, path slack %.1f ps" \
        $check $corner $source $source_pin [expr {-$target}] $target_pin [get_property [lindex $paths 0] slack]]
    lappend figures skew_$check core_clk $skew
}

foreach line $cut {
    puts $line
}
puts ""
puts [format "  %-16s %-10s %12s" "figure" "item" "$corner ps"]
foreach {figure item value} $figures {
    puts [format "  %-16s %-10s %12.1f" $figure $item $value]
}
foreach pair $pairs {
    puts $pair
}
puts "clock tree $corner: [expr {[llength $figures] / 3}] figures"
