# make passes the result's name, the change, a DEF and its LEFs, the spare cells' name prefix and the
# limit on gates in CHECK_NAME, CHECK_CHANGE, CHECK_DEF, CHECK_LEFS, CHECK_SPARE_PREFIX and CHECK_LIMIT.
# a spare is in use once its output drives a net or one of its data inputs is off the tie nets; a
# spare flop's output always feeds its scan chain, so only its data input counts.

proc stop {text} {
    puts "spare count: $text"
    exit 1
}

foreach name {CHECK_NAME CHECK_CHANGE CHECK_DEF CHECK_LEFS CHECK_SPARE_PREFIX CHECK_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set limit $::env(CHECK_LIMIT)
if {![string is integer -strict $limit]} {
    stop "limit $limit is not a whole number"
}
set prefix $::env(CHECK_SPARE_PREFIX)
foreach file [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF)]] {
    if {![file readable $file]} {
        stop "$file cannot be read"
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(CHECK_DEF) holds no design"
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
            return 1
        }
    }
    return 0
}

proc drives {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

set gates 0
set flops 0
set free 0
foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    set master [$inst getMaster]
    if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} continue
    set flop [expr {[$master findMTerm SI] ne "NULL"}]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "INPUT"} {
            if {(!$flop || $pin eq "D") && ![tie_net [$iterm getNet]]} {
                set used 1
            }
        } elseif {!$flop && [drives $iterm]} {
            set used 1
        }
    }
    if {!$used} {
        incr free
    } elseif {$flop} {
        incr flops
        puts "used flop [$inst getName] ([$master getName])"
    } else {
        incr gates
        puts "used gate [$inst getName] ([$master getName])"
    }
}
if {$gates + $flops + $free == 0} {
    stop "no instance named $prefix* in $::env(CHECK_DEF)"
}

puts "change $::env(CHECK_CHANGE): $gates spare gates and $flops spare flops in use, $free spares free"
puts [format "CHECK %s %s %d gates (limit %d)" $::env(CHECK_NAME) [expr {$gates <= $limit ? "PASS" : "FAIL"}] $gates $limit]
