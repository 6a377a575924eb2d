set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)
file mkdir $results $reports

set_thread_count $::env(SYNTH_THREADS)

# standard cells first, since the first library sets the time unit
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, so every register must map to DFFHQN
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers stay as written, pair by name with the RTL and store its value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# kept modules give their cells a path prefix, by which floorplan fences find them
if { [llength $::env(SYNTH_KEEP_MODULES)] > 0 } {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# port delays count from the mean clock arrival at the registers, so the clock
# tree must not be charged to the ports: a latency of 0 says so.
set_clock_latency 0 [all_clocks]

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_2_stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_memories > $reports/synth_memories.txt
report_self_check > $reports/synth_self_check.txt
write_register_record $reports/synth_registers.tsv

write_netlist -flat -paths $results/1_2_yosys.v
