# make check-spare-area passes the level, its DEF and LEFs, the limit and the spare cells' name prefix
# in CHECK_LEVEL, CHECK_DEF, CHECK_LEFS, CHECK_LIMIT and CHECK_SPARE_PREFIX

proc stop {text} {
    puts "spare area: $text"
    exit 1
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_LIMIT CHECK_SPARE_PREFIX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
set limit $::env(CHECK_LIMIT)
if {![string is double -strict $limit]} {
    stop "limit $limit is not a number"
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
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$::env(CHECK_DEF) holds no design named $level"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# standard cells of this level only: no macro, lane, tap, filler or decap
set total 0.0
set spare 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $area}]
    if {[string first $prefix [$inst getName]] == 0} {
        set spare [expr {$spare + $area}]
        incr spares
    }
}
if {$total == 0.0} {
    stop "$level has no standard cell"
}
set share [expr {100.0 * $spare / $total}]
puts [format "%d spare cells named %s*, %.2f of %.2f um2 of cell area" $spares $prefix $spare $total]
set short [string map {irb_ {}} $level]
puts [format "CHECK spare_area_%s %s %.2f %% (limit %s)" $short [expr {$share >= $limit ? "PASS" : "FAIL"}] $share $limit]
