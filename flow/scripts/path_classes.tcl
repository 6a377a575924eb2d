# worst setup slack of each path class of a level at one stage, with the
# threshold voltage mix of its cells: the grade's run records read these
foreach name {CLASS_DB CLASS_LEVEL CLASS_LIBS CLASS_SDC} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 990 "$name is not set"
  }
}
read_db $::env(CLASS_DB)
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
# the wires come first, since the port budgets' reference register is chosen
# by the arrivals when the constraints are read
if { [info exists ::env(CLASS_SPEF)] } {
  read_spef $::env(CLASS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# from the tree on, port budgets count from the mean register arrival
if { [info exists ::env(CLASS_TREE)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
if { [info exists ::env(CLASS_TREE)] } {
  set_propagated_clock [all_clocks]
}
# the output loads that the constraints set are timed only once the wires are read again
if { [info exists ::env(CLASS_SPEF)] } {
  read_spef $::env(CLASS_SPEF)
}

proc filter_list {objects property value} {
  set kept {}
  foreach object $objects {
    if { [get_property $object $property] eq $value } {
      lappend kept $object
    }
  }
  return $kept
}

proc class_slack {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    puts [format "class %-28s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "class %-28s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set registers [all_registers -clock_pins]

# lane
if { $::env(CLASS_LEVEL) eq "irb_lane" } {
  class_slack "hdr_data in" -from [get_ports hdr_data*]
  class_slack "hdr_valid in" -from [get_ports hdr_valid]
  class_slack "desc_ready in" -from [get_ports desc_ready]
  class_slack "mrsp in" -from [get_ports mrsp*]
  class_slack "mreq_credit in" -from [get_ports mreq_credit]
  class_slack "cfg in" -from [get_ports {cfg_wr* cfg_glean_trap cfg_status_we cfg_status_wdata*}]
  class_slack "rst_n in" -from [get_ports rst_n]
  class_slack "desc out" -to [get_ports {desc_valid desc_data*}]
  class_slack "hdr_ready out" -to [get_ports hdr_ready]
  class_slack "mreq out" -to [get_ports {mreq_valid mreq_bank* mreq_index* mreq_key* mreq_flags}]
  class_slack "cfg_status out" -to [get_ports cfg_status*]
  class_slack "sram read" -from [get_cells -filter "ref_name =~ fakeram*" *]
  class_slack "register to register" -from $registers -to [all_registers -data_pins]
}

# top
if { $::env(CLASS_LEVEL) eq "irb_host" } {
  class_slack "header ports" -from [get_ports hdr*]
  class_slack "header ready out" -to [get_ports hdr*_ready]
  class_slack "descriptor ports" -to [get_ports desc*]
  class_slack "descriptor ready in" -from [get_ports desc*_ready]
  class_slack "axi in" -from [get_ports s_axi*]
  class_slack "axi out" -to [get_ports s_axi*]
  set banks [get_cells -filter "ref_name == fakeram7_256x256" *]
  class_slack "request crossbar" -to [get_pins -of_objects $banks -filter "direction == input"]
  class_slack "bank compare and return" -from $banks
  class_slack "response crossbar" -to [get_pins u_lane*/mrsp*]
  class_slack "lane requests" -from [get_pins u_lane*/mreq*]
  class_slack "credit return" -to [get_pins u_lane*/mreq_credit]
  class_slack "configuration" -to [get_pins u_lane*/cfg*]
  class_slack "status read" -from [get_pins u_lane*/cfg_status*]
}

# clock arrival of the registers on port paths, midway between early and late, against the mean, which
# sign-off holds within 5% of the period
if { [info exists ::env(CLASS_TREE)] } {
  set mean [mean_clock_arrival core_clk]
  set data_ports [get_ports -quiet {hdr* desc* mreq* mrsp* cfg* s_axi*}]
  set clock_pins {}
  foreach pin [get_fanout -from [filter_list $data_ports direction input] -endpoints_only] {
    if { [get_property $pin is_port] } {
      continue
    }
    lappend clock_pins {*}[get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock"]
  }
  foreach pin [get_fanin -to [filter_list $data_ports direction output] -startpoints_only] {
    if { ![get_property $pin is_port] && [get_property $pin is_register_clock] } {
      lappend clock_pins $pin
    }
  }
  set early 0.0
  set late 0.0
  foreach pin [lsort -unique $clock_pins] {
    set offset [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 - $mean }]
    if { $offset < $early } {
      set early $offset
      set early_pin [get_full_name $pin]
    }
    if { $offset > $late } {
      set late $offset
      set late_pin [get_full_name $pin]
    }
  }
  puts [format "port registers: mean arrival %.1f ps, earliest %.1f ps (%s), latest +%.1f ps (%s)" $mean $early \
    [expr { [info exists early_pin] ? $early_pin : "-" }] $late [expr { [info exists late_pin] ? $late_pin : "-" }]]
}

set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] } {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts [format "vt %-3s %6d cells %5.1f%%" $flavour $count [expr { 100.0 * $count / max($cells, 1) }]]
}
report_tns
report_wns
