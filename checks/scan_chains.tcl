# make check-scan-shift passes the level, its DEF and LEFs, the chain table to write and,
# at the top, the lane's table, in CHECK_LEVEL, CHECK_DEF, CHECK_LEFS, CHECK_CHAINS and CHECK_LANE_CHAINS

proc stop {text} {
    puts "scan chains: $text"
    exit 1
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {irb_lane irb_host}} {
    stop "unknown level $level"
}
set inputs [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF)]]
if {$level eq "irb_host"} {
    if {![info exists ::env(CHECK_LANE_CHAINS)]} {
        stop "CHECK_LANE_CHAINS is not set"
    }
    lappend inputs $::env(CHECK_LANE_CHAINS)
}
foreach file $inputs {
    if {![file readable $file]} {
        stop "$file cannot be read"
    }
}

# lane chains: length and inversion of each bit, as the lane's own run wrote them
set lane_chain [dict create]
if {$level eq "irb_host"} {
    set file [open $::env(CHECK_LANE_CHAINS)]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        if {[regexp {^chain ([0-9]+) flops ([0-9]+) invert ([01])$} $line -> bit flops invert]} {
            dict set lane_chain $bit [list $flops $invert]
        } elseif {![regexp {^chain [0-9]+ broken } $line]} {
            stop "unparsed line in $::env(CHECK_LANE_CHAINS): $line"
        }
    }
    close $file
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$::env(CHECK_DEF) holds no design named $level"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# every sink that a chain can go on to from a net, through buffers and inverters, with the
# number of inverters passed: {kind name inversions}
proc chain_sinks {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inversions
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [master_of $inst]
            if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
                set step [regexp {^(INV|CKINV)} $master]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [list [$out getNet] [expr {$inversions + $step}]]
                    }
                }
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {$master eq "irb_lane" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
                lappend found [list lane [list $inst $bit] $inversions]
            }
        }
    }
    return $found
}

# chain ports by bit
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        lappend chains $bit
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    stop "$level has no scan_in port"
}

set table {}
set broken 0
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set fault ""
    set visited {}
    while {$fault eq ""} {
        set next [chain_sinks $net]
        if {[llength $next] != 1} {
            set fault "forks or stops after $flops flops ([llength $next] next stages)"
            break
        }
        lassign [lindex $next 0] kind what step
        incr inversions $step
        if {$kind eq "port"} {
            if {$what ne "scan_out\[$chain\]"} {
                set fault "ends at $what"
            }
            break
        }
        if {$kind eq "lane"} {
            lassign $what inst bit
            if {![dict exists $lane_chain $bit]} {
                set fault "enters [$inst getName] on a lane chain that is broken or missing"
                break
            }
            lassign [dict get $lane_chain $bit] lane_flops lane_invert
            incr flops $lane_flops
            incr inversions $lane_invert
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            continue
        }
        if {[dict exists $visited [$what getName]]} {
            set fault "meets [$what getName] a second time"
            break
        }
        dict set visited [$what getName] 1
        incr flops
        set output [$what findITerm QN]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            incr inversions
        } else {
            set output [$what findITerm Q]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set fault "stops at [$what getName], whose output is not connected"
            break
        }
        set net [$output getNet]
    }
    if {$fault eq ""} {
        lappend table "chain $chain flops $flops invert [expr {$inversions % 2}]"
    } else {
        lappend table "chain $chain broken $fault"
        incr broken
    }
}

set file [open $::env(CHECK_CHAINS) w]
puts $file [join $table \n]
close $file
puts "scan chains: $level, [llength $chains] chains traced, $broken broken"
