# setup and hold slack at the endpoints that a revision A1 change feeds, and
# the worst of the level, at one corner in a session of its own. test pins are
# held at 0 as sign-off holds them in func. endpoints that no path reaches
# (a spare flop whose data input is still tied) are left out.

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

set corner $::env(SLACK_CORNER)
set endpoints {}
foreach pattern $::env(SLACK_PINS) {
  lappend endpoints {*}[get_pins -quiet $pattern]
}
foreach pattern $::env(SLACK_PORTS) {
  lappend endpoints {*}[get_ports -quiet $pattern]
}

set timed 0
foreach endpoint [lsort -dictionary [lmap object $endpoints { get_full_name $object }]] {
  set object [expr { [string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint] }]
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  if { ![string is double -strict $setup] || abs($setup) > 1e20 } {
    continue
  }
  puts [format "slack %s %-60s setup %7.1f hold %7.1f ps" $corner $endpoint $setup $hold]
  incr timed
}
if { $timed == 0 } {
  puts "slack $corner: no timed endpoint among $::env(SLACK_PINS) $::env(SLACK_PORTS)"
}
puts [format "slack %s worst of the level: setup %.1f hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
