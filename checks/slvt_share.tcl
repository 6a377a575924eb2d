# make check-slvt-share passes the level, its DEF and LEFs and the limit in
# CHECK_LEVEL, CHECK_DEF, CHECK_LEFS and CHECK_LIMIT

proc stop {text} {
    puts "slvt share: $text"
    exit 1
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
set limit $::env(CHECK_LIMIT)
if {![string is double -strict $limit]} {
    stop "limit $limit is not a number"
}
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
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$::env(CHECK_DEF) holds no design named $level"
}

# standard cells of this level only: no macro, lane, tap, filler or decap
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
        stop "[$inst getName] is a [$master getName], of no known threshold voltage"
    }
    dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    stop "$level has no standard cell"
}
dict for {flavour count} $counts {
    puts [format "%-4s %7d cells %6.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set short [string map {irb_ {}} $level]
puts [format "CHECK slvt_share_%s %s %.2f %% (limit %s)" $short [expr {$share <= $limit ? "PASS" : "FAIL"}] $share $limit]
