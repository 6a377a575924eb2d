# make check-floorplan passes the level, the placed DEF, its LEFs and the flow's settings
# (NAME=VALUE words) in CHECK_LEVEL, CHECK_DEF, CHECK_LEFS and CHECK_SETTINGS

set passed 0
set failed 0

proc verdict {ok item text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $text"
    } else {
        incr failed
        puts "FAIL $item: $text"
    }
}

proc finish {} {
    global passed failed level
    puts "floorplan $level: $passed passed, $failed failed"
    exit [expr {$failed > 0 ? 1 : 0}]
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_SETTINGS} {
    if {![info exists ::env($name)]} {
        set level "?"
        verdict 0 inputs "$name is not set"
        finish
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {irb_lane irb_host}} {
    verdict 0 inputs "unknown level $level"
    finish
}
foreach file [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF)]] {
    if {![file readable $file]} {
        verdict 0 inputs "$file cannot be read"
        finish
    }
}
foreach word $::env(CHECK_SETTINGS) {
    if {![regexp {^([A-Z_]+)=(.*)$} $word -> key value]} {
        verdict 0 inputs "setting '$word' is not NAME=VALUE"
        finish
    }
    set setting($key) [string map {, " "} $value]
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    verdict 0 inputs "the DEF holds no design named $level"
    finish
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc grow {box dx dy} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# the first few names of a list, for messages
proc some {names} {
    set count [llength $names]
    if {$count <= 4} {
        return [join $names ", "]
    }
    return "[join [lrange $names 0 3] {, }] and [expr {$count - 4}] more"
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# targets
if {$level eq "irb_lane"} {
    set utilization_target 53.0
    set utilization_tolerance 2.0
    set max_layer M6
    set supply_layer M6
    set chain_count 10
    set chain_first 0
} else {
    set max_layer M7
    set supply_layer M9
    set chain_count 10
    set chain_first 40
}
set min_layer M2
set pair_channel {8.0 14.0}
set max_chain_flops 500

# cell classes
set macros {}
set lanes {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "irb_lane"} {
        lappend lanes $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_flop {inst} {
    return [regexp {^S?DFF|^SDF} [master_of $inst]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [master_of $inst]]
}

proc is_clock_gate {inst} {
    return [regexp {^ICG} [master_of $inst]]
}

set unplaced {}
foreach inst [concat $macros $lanes $cells] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$inst getName]
    }
}
verdict [expr {[llength $unplaced] == 0}] placed "[llength $unplaced] instances are not placed[expr {[llength $unplaced] ? " ([some $unplaced])" : ""}]"

# a global placement leaves cells off their rows, and the rows then stand for where cells can go
set row_boxes {}
set row_bottoms {}
foreach row [$block getRows] {
    lappend row_boxes [box_um [$row getBBox]]
    dict set row_bottoms [[$row getBBox] yMin] 1
}
set off_rows 0
foreach inst $cells {
    if {![dict exists $row_bottoms [[$inst getBBox] yMin]]} { incr off_rows }
}
set legal [expr {$off_rows == 0}]
if {!$legal} {
    puts "NOTE $off_rows of [llength $cells] cells are off their rows, so keep-outs are judged on the rows"
}

# utilization
if {$level eq "irb_lane"} {
    set area 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign $core core_x0 core_y0 core_x1 core_y1
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    set utilization [expr {$core_area > 0 ? 100.0 * $area / $core_area : 0.0}]
    verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
        [format "%.1f%% of the core holds cells and macros (target %.0f%%, within %.0f points)" $utilization $utilization_target $utilization_tolerance]
}

# outline
if {$level eq "irb_host"} {
    set aspect [expr {$die_width / $die_height}]
    verdict [expr {abs($aspect - 1.3) <= 0.02}] outline [format "die %.1f x %.1f um, %.3f wide to 1 tall (target 1.3)" $die_width $die_height $aspect]
}

# routing layers
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} target [list $min_layer $max_layer] {
    if {![info exists setting($key)]} {
        verdict 0 settings/$key "the flow's settings do not give $key"
    } else {
        verdict [expr {$setting($key) eq $target}] settings/$key "$setting($key) (target $target)"
    }
}

set tech [ord::get_db_tech]
proc layer_number {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

# pin sides and layers
proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    return $boxes
}

proc side_of {box} {
    global die_x0 die_y0 die_x1 die_y1
    lassign [box_um $box] x0 y0 x1 y1
    set sides {}
    if {abs($x0 - $die_x0) < 0.1} { lappend sides west }
    if {abs($x1 - $die_x1) < 0.1} { lappend sides east }
    if {abs($y0 - $die_y0) < 0.1} { lappend sides south }
    if {abs($y1 - $die_y1) < 0.1} { lappend sides north }
    return $sides
}

proc wanted_side {name} {
    global level
    if {$level eq "irb_lane"} {
        if {[string match hdr_* $name]} { return west }
        if {[string match desc_* $name]} { return east }
        return south
    }
    if {[regexp {^hdr[0-3]_} $name]} { return west }
    if {[regexp {^desc[0-3]_} $name]} { return east }
    return south
}

set wrong_side {}
set far_from_band {}
set wrong_layer {}
set no_pin {}
set supply_wrong {}
set supply_nets 0
set min_level [layer_number $min_layer]
set max_level [layer_number $max_layer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes [pin_boxes $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_nets
        if {![llength $boxes]} {
            lappend supply_wrong "$name (no pin)"
        }
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer} {
                lappend supply_wrong "$name on $layer"
                break
            }
        }
        continue
    }
    if {![llength $boxes]} {
        lappend no_pin $name
        continue
    }
    set side [wanted_side $name]
    foreach box $boxes {
        if {$side ni [side_of $box]} {
            lappend wrong_side "$name ([join [side_of $box] /] not $side)"
            break
        }
        set number [[$box getTechLayer] getRoutingLevel]
        if {$number < $min_level || $number > $max_level} {
            lappend wrong_layer "$name on [[$box getTechLayer] getName]"
            break
        }
        # the lane's headers and descriptors are grouped at the band end of their edges
        if {$level eq "irb_lane" && $side in {west east}} {
            lassign [box_um $box] x0 y0 x1 y1
            if {($y0 + $y1) / 2 > $die_y0 + $die_height / 2} {
                lappend far_from_band $name
                break
            }
        }
    }
}
verdict [expr {[llength $no_pin] == 0}] pins/placed "[llength $no_pin] signal ports have no pin[expr {[llength $no_pin] ? " ([some $no_pin])" : ""}]"
verdict [expr {[llength $wrong_side] == 0}] pins/sides "[llength $wrong_side] signal pins are off their edge[expr {[llength $wrong_side] ? " ([some $wrong_side])" : ""}]"
if {$level eq "irb_lane"} {
    verdict [expr {[llength $far_from_band] == 0}] pins/band_end "[llength $far_from_band] header or descriptor pins lie in the half away from the band[expr {[llength $far_from_band] ? " ([some $far_from_band])" : ""}]"
}
verdict [expr {[llength $wrong_layer] == 0}] pins/layers "[llength $wrong_layer] signal pins lie outside $min_layer to $max_layer[expr {[llength $wrong_layer] ? " ([some $wrong_layer])" : ""}]"
verdict [expr {$supply_nets > 0 && [llength $supply_wrong] == 0}] supply/layers \
    "$supply_nets supply ports, [llength $supply_wrong] not on $supply_layer alone[expr {[llength $supply_wrong] ? " ([some $supply_wrong])" : ""}]"

# macros: counts, orientation and mirrored pairs
proc count_of {master_name} {
    global macros
    set count 0
    foreach inst $macros {
        if {[master_of $inst] eq $master_name} { incr count }
    }
    return $count
}

if {$level eq "irb_lane"} {
    set subnet [count_of fakeram_256x64]
    set adjacency [count_of fakeram_256x128]
    verdict [expr {$subnet == 2 && $adjacency >= 2 && $adjacency <= 4 && [llength $macros] == $subnet + $adjacency}] macros/count \
        "$subnet subnet and $adjacency adjacency SRAMs of [llength $macros] macros (target 2 and ADJ_WAYS, 2 to 4)"
} else {
    set banks [count_of fakeram7_256x256]
    verdict [expr {$banks == 8 && [llength $macros] == 8}] macros/count "$banks bank SRAMs of [llength $macros] macros (target 8)"
}

# every macro has its pins on its west edge as drawn, so R0 and MX face west, MY and R180 east
proc pin_edge {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 - MX { return [list west $x0] }
        MY - R180 { return [list east $x1] }
    }
    return [list none 0]
}

set unpaired {}
set bad_orient {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend bad_orient "[$inst getName] $orient"
        continue
    }
    lassign [pin_edge $inst] edge x
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set partners {}
    foreach other $macros {
        if {$other eq $inst || [master_of $other] ne [master_of $inst]} continue
        lassign [pin_edge $other] other_edge other_x
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {abs($oy0 - $y0) > 0.5} continue
        set gap [expr {$edge eq "east" ? $other_x - $x : $x - $other_x}]
        if {$other_edge ne $edge && $other_edge ne "none" && $gap >= [lindex $pair_channel 0] && $gap <= [lindex $pair_channel 1]} {
            lappend partners [$other getName]
        }
    }
    if {[llength $partners] != 1} {
        lappend unpaired "[$inst getName] ([llength $partners] facing partners)"
    }
}
verdict [expr {[llength $bad_orient] == 0}] macros/orientation "[llength $bad_orient] macros are neither R0 nor MY[expr {[llength $bad_orient] ? " ([some $bad_orient])" : ""}]"
verdict [expr {[llength $unpaired] == 0 && [llength $macros] > 0}] macros/pairs \
    "[llength $unpaired] macros lack one partner whose pin edge faces theirs across a channel of [join $pair_channel { to }] um[expr {[llength $unpaired] ? " ([some $unpaired])" : ""}]"

if {$level eq "irb_host"} {
    set rows {}
    foreach inst $macros {
        lappend rows [format %.2f [lindex [box_um [$inst getBBox]] 1]]
    }
    verdict [expr {[llength [lsort -unique $rows]] == 1}] macros/row "bank SRAMs stand at [llength [lsort -unique $rows]] heights (target one row)"
}

# lanes at the top: R0 north of the band, MX south of it, channels between them
if {$level eq "irb_host"} {
    set by_name {}
    foreach inst $lanes {
        lappend by_name [list [$inst getName] $inst]
    }
    set by_name [lsort -dictionary -index 0 $by_name]
    if {[llength $by_name] != 4} {
        verdict 0 lanes/count "[llength $by_name] lane instances (target 4)"
    } else {
        verdict 1 lanes/count "4 lane instances"
        set lane_box {}
        set wrong {}
        foreach entry $by_name index {0 1 2 3} orient {R0 R0 MX MX} {
            set inst [lindex $entry 1]
            lappend lane_box [box_um [$inst getBBox]]
            if {[$inst getOrient] ne $orient} {
                lappend wrong "[$inst getName] [$inst getOrient] not $orient"
            }
        }
        verdict [expr {[llength $wrong] == 0}] lanes/orientation "[llength $wrong] lanes wrongly oriented[expr {[llength $wrong] ? " ([some $wrong])" : ""}]"
        lassign $lane_box lane0 lane1 lane2 lane3
        set order [expr {[lindex $lane0 2] <= [lindex $lane1 0] && [lindex $lane2 2] <= [lindex $lane3 0] \
            && [lindex $lane2 3] <= [lindex $lane0 1] && [lindex $lane3 3] <= [lindex $lane1 1]}]
        verdict $order lanes/order "lanes 0 and 1 north of lanes 2 and 3, lanes 0 and 2 to the west"
        if {$order} {
            set north [expr {[lindex $lane1 0] - [lindex $lane0 2]}]
            set south [expr {[lindex $lane3 0] - [lindex $lane2 2]}]
            verdict [expr {$north > 0.0 && $north <= 12.0 && $south > 0.0 && $south <= 12.0}] lanes/channels \
                [format "channels of %.2f and %.2f um between the lanes of each row (target at most 12)" $north $south]
            set edge [expr {min([lindex $lane0 0] - $die_x0, [lindex $lane2 0] - $die_x0, $die_x1 - [lindex $lane1 2], \
                $die_x1 - [lindex $lane3 2], $die_y1 - [lindex $lane0 3], $die_y1 - [lindex $lane1 3], \
                [lindex $lane2 1] - $die_y0, [lindex $lane3 1] - $die_y0)}]
            verdict [expr {$edge >= 4.0}] lanes/edge_strip [format "lanes keep %.2f um from the die edge for port buffers (target 4 or more)" $edge]

            # the band between the rows keeps a horizontal strip free of cells and macros
            set band_y0 [expr {max([lindex $lane2 3], [lindex $lane3 3])}]
            set band_y1 [expr {min([lindex $lane0 1], [lindex $lane1 1])}]
            set hard {}
            foreach blockage [$block getBlockages] {
                if {![$blockage isSoft]} { lappend hard [box_um [$blockage getBBox]] }
            }
            set occupied [lmap inst $macros { box_um [$inst getBBox] }]
            if {$legal} {
                foreach inst $cells { lappend occupied [box_um [$inst getBBox]] }
            } else {
                foreach row $row_boxes {
                    set blocked 0
                    foreach area $hard {
                        lassign $area bx0 by0 bx1 by1
                        lassign $row rx0 ry0 rx1 ry1
                        if {$bx0 <= $rx0 && $bx1 >= $rx1 && $by0 <= $ry0 && $by1 >= $ry1} { set blocked 1 }
                    }
                    if {!$blocked} { lappend occupied $row }
                }
            }
            set spans {}
            foreach box $occupied {
                lassign $box x0 y0 x1 y1
                if {$y1 > $band_y0 && $y0 < $band_y1} {
                    lappend spans [list [expr {max($y0, $band_y0)}] [expr {min($y1, $band_y1)}]]
                }
            }
            set free 0.0
            set reach $band_y0
            foreach span [lsort -real -index 0 $spans] {
                lassign $span y0 y1
                set free [expr {max($free, $y0 - $reach)}]
                set reach [expr {max($reach, $y1)}]
            }
            set free [expr {max($free, $band_y1 - $reach)}]
            verdict [expr {$free >= 9.0}] keepouts/band_strip [format "the band's widest strip free of [expr {$legal ? {cells} : {open rows}}] is %.2f um tall (target about 10)" $free]
        }
    }
}

# keep-outs: macro halos, hard blockages and hardened lanes hold no standard cell
set halo_x 0.0
set halo_y 0.0
if {[info exists setting(MACRO_PLACE_HALO)]} {
    lassign $setting(MACRO_PLACE_HALO) halo_x halo_y
    if {$halo_y eq ""} { set halo_y $halo_x }
}
set keepouts {}
foreach inst $macros {
    lappend keepouts [list "halo of [$inst getName]" [grow [box_um [$inst getBBox]] $halo_x $halo_y]]
}
foreach inst $lanes {
    lappend keepouts [list [$inst getName] [box_um [$inst getBBox]]]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [list "blockage [box_um [$blockage getBBox]]" [box_um [$blockage getBBox]]]
    }
}
proc intruders {boxes keepouts {skip_blockages 0}} {
    set found {}
    foreach entry $boxes {
        lassign $entry name box
        foreach keepout $keepouts {
            lassign $keepout label area
            if {$skip_blockages && [string match blockage* $label]} continue
            if {[overlap $box $area]} {
                lappend found "$name in $label"
                break
            }
        }
    }
    return $found
}

# rows may run under a blockage, which holds cells off them
set row_entries [lmap box $row_boxes { list "row at y [format %.3f [lindex $box 1]]" $box }]
set in_rows [intruders $row_entries $keepouts 1]
verdict [expr {[llength $in_rows] == 0 && [llength $row_boxes] > 0}] keepouts/rows \
    "[llength $in_rows] of [llength $row_boxes] rows run into a macro halo or a lane (halo $halo_x x $halo_y um)[expr {[llength $in_rows] ? " ([some $in_rows])" : ""}]"
if {$legal} {
    set in_cells [intruders [lmap inst $cells { list [$inst getName] [box_um [$inst getBBox]] }] $keepouts]
    verdict [expr {[llength $in_cells] == 0}] keepouts/cells \
        "[llength $in_cells] cells in [llength $keepouts] keep-outs (halo $halo_x x $halo_y um)[expr {[llength $in_cells] ? " ([some $in_cells])" : ""}]"
}

# scan chains: follow each scan input through repeaters to scan flops, one flop after another,
# where only scan_out ends a chain, since a flop may also drive a functional port
proc sinks_through_repeaters {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [$out getNet] }
                }
            } elseif {[is_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[master_of $inst] eq "irb_lane" && [string match scan_in* $pin]} {
                lappend found [list lane "[$inst getName]/$pin"]
            }
        }
    }
    return $found
}

# the port or pin that drives a net, through repeaters; with clock_gates, through their clock input too
proc source_of {net {clock_gates 0}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "undriven" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "undriven" }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set next "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set next [$iterm getNet] }
            }
            set net $next
        } elseif {$clock_gates && [is_clock_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return "too deep"
}

proc output_net {inst} {
    foreach name {QN Q} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

set chained [dict create]
set chain_faults {}
set long_chains {}
set mixed_clocks {}
set wrong_clock {}
for {set chain $chain_first} {$chain < $chain_first + $chain_count} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set net [$start getNet]
    set flops 0
    set clocks {}
    set end ""
    while {1} {
        set next [sinks_through_repeaters $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain forks or stops after $flops flops ([llength $next] next stages)"
            break
        }
        lassign [lindex $next 0] kind what
        if {$kind ne "flop"} {
            set end "$kind $what"
            break
        }
        if {[dict exists $chained [$what getName]]} {
            lappend chain_faults "chain $chain meets [$what getName] a second time"
            break
        }
        dict set chained [$what getName] $chain
        incr flops
        set clock [source_of [[$what findITerm CLK] getNet] 1]
        if {$clock ni $clocks} { lappend clocks $clock }
        set net [output_net $what]
    }
    if {$end eq ""} continue
    if {$end ne "port scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $end"
        continue
    }
    if {$flops > $max_chain_flops || $flops == 0} {
        lappend long_chains "chain $chain: $flops flops"
    }
    if {[llength $clocks] != 1} {
        lappend mixed_clocks "chain $chain: [some $clocks]"
    } elseif {$level eq "irb_host"} {
        set clock [expr {$chain == 49 ? "axi_clk" : "core_clk"}]
        if {[lindex $clocks 0] ne $clock} {
            lappend wrong_clock "chain $chain on [lindex $clocks 0] not $clock"
        }
    }
    lappend chain_sizes $flops
}
verdict [expr {[llength $chain_faults] == 0}] scan/chains "[llength $chain_faults] of $chain_count chains are broken[expr {[llength $chain_faults] ? " ([some $chain_faults])" : ""}]"
if {[info exists chain_sizes]} {
    set longest [tcl::mathfunc::max {*}$chain_sizes]
} else {
    set longest 0
}
verdict [expr {[llength $long_chains] == 0}] scan/length "longest whole chain $longest flops, [llength $long_chains] empty or over $max_chain_flops[expr {[llength $long_chains] ? " ([some $long_chains])" : ""}]"
verdict [expr {[llength $mixed_clocks] == 0 && [llength $wrong_clock] == 0}] scan/clocks \
    "[llength $mixed_clocks] chains on several clocks, [llength $wrong_clock] on the wrong one[expr {[llength $mixed_clocks] + [llength $wrong_clock] ? " ([some [concat $mixed_clocks $wrong_clock]])" : ""}]"

set loose {}
set flop_count 0
set enable_faults {}
foreach inst $cells {
    if {![is_flop $inst]} continue
    incr flop_count
    if {![dict exists $chained [$inst getName]]} {
        lappend loose [$inst getName]
    }
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} {
        lappend enable_faults "[$inst getName] has no scan enable"
    } elseif {[source_of [$enable getNet]] ne "scan_en"} {
        lappend enable_faults "[$inst getName]/SE from [source_of [$enable getNet]]"
    }
}
verdict [expr {[llength $loose] == 0 && $flop_count > 0}] scan/full "[llength $loose] of $flop_count flops are on no chain[expr {[llength $loose] ? " ([some $loose])" : ""}]"
verdict [expr {[llength $enable_faults] == 0}] scan/enable "[llength $enable_faults] scan flops are not enabled from scan_en[expr {[llength $enable_faults] ? " ([some $enable_faults])" : ""}]"

# lane chains pass the top on wires and repeaters alone, so none crosses a lane boundary
if {$level eq "irb_host"} {
    set crossing {}
    foreach entry [lsort -dictionary -index 0 [lmap inst $lanes { list [$inst getName] $inst }]] lane {0 1 2 3} {
        if {$entry eq ""} break
        set inst [lindex $entry 1]
        for {set bit 0} {$bit < 10} {incr bit} {
            set chain [expr {10 * $lane + $bit}]
            set start [$block findBTerm "scan_in\[$chain\]"]
            set into [expr {$start eq "NULL" ? {} : [sinks_through_repeaters [$start getNet]]}]
            if {$into ne [list [list lane "[$inst getName]/scan_in\[$bit\]"]]} {
                lappend crossing "scan_in\[$chain\] reaches [some $into]"
            }
            set out [$inst findITerm "scan_out\[$bit\]"]
            set reach [expr {$out eq "NULL" ? {} : [sinks_through_repeaters [$out getNet]]}]
            if {$reach ne [list [list port "scan_out\[$chain\]"]]} {
                lappend crossing "[$inst getName]/scan_out\[$bit\] reaches [some $reach]"
            }
        }
    }
    verdict [expr {[llength $crossing] == 0}] scan/lane_chains "[llength $crossing] of 80 lane chain ends pass through top logic[expr {[llength $crossing] ? " ([some $crossing])" : ""}]"
}

finish
