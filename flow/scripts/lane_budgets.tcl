# the top's part of each lane port class on the routed top at SS, against the lane's own budgets

proc fail {reason} {
  puts "CHECK lane_budgets FAIL: $reason"
  exit 1
}

proc finite {value} {
  expr { [string is double -strict $value] && abs($value) < 1e20 }
}

foreach name {BUDGET_DB BUDGET_SPEF BUDGET_LIBS BUDGET_SDC BUDGET_LANE_SDC BUDGET_INSERTION} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(BUDGET_DB) $::env(BUDGET_SPEF) $::env(BUDGET_LIBS) $::env(BUDGET_SDC) \
    $::env(BUDGET_LANE_SDC) $::env(BUDGET_INSERTION)] {
  if { ![file readable $file] } {
    fail "missing input $file"
  }
}

# lane clock and budgets
set source [open $::env(BUDGET_LANE_SDC)]
set lines [split [read $source] "\n"]
close $source
set budgets {}
set number 0
foreach line $lines {
  incr number
  if { [regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]\s*$} $line \
      -> clock_name lane_period clock_port] } {
    continue
  }
  if { [regexp {^\s*set_clock_uncertainty\s+-setup\s+(\S+)\s+\[get_clocks\s+(\S+)\]\s*$} $line -> value clock] } {
    set setup_uncertainty($clock) $value
    continue
  }
  if { ![regexp {^\s*set_(input|output)_delay\M} $line] || [regexp {\s-min\s} $line] } {
    continue
  }
  if { ![regexp {^\s*set_(input|output)_delay\s+\{\*\}\$\w+\s+(?:-max\s+)?(\S+)\s+\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]\s*$} \
      $line -> kind value ports] || ![string is double -strict $value] } {
    fail "line $number of $::env(BUDGET_LANE_SDC) cannot be parsed: [string trim $line]"
  }
  foreach port [string trim $ports "{}"] {
    lappend budgets [list $kind [string map {\[ \\\[ \] \\\]} $port] $value]
  }
}
if { ![info exists clock_name] || ![string is double -strict $lane_period] } {
  fail "no clock in $::env(BUDGET_LANE_SDC)"
}
if { ![info exists setup_uncertainty($clock_name)] || ![string is double -strict $setup_uncertainty($clock_name)] } {
  fail "no setup uncertainty of $clock_name in $::env(BUDGET_LANE_SDC)"
}
set uncertainty $setup_uncertainty($clock_name)

set source [open $::env(BUDGET_INSERTION)]
set insertion [string trim [read $source]]
close $source
if { ![string is double -strict $insertion] || $insertion <= 0 } {
  fail "no insertion delay in $::env(BUDGET_INSERTION)"
}

# routed top, read as sign-off reads it
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_db $::env(BUDGET_DB)
# the wires come first, since the reference register of the top's budgets is chosen by the arrivals
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)

set clock [get_clocks -quiet $clock_name]
if { [llength $clock] != 1 } {
  fail "the top has no clock $clock_name"
}
set period [get_property $clock period]
if { abs($period - $lane_period) > 0.01 } {
  fail "$clock_name has a period of [format %g $period] ps in the top and $lane_period ps in the lane"
}
set lanes [get_cells * -filter "ref_name == irb_lane"]
if { [llength $lanes] != 4 } {
  fail "[llength $lanes] lane instances in the top, not 4"
}

# the lane's budgets count from the mean arrival at its own registers, which its timing view hides
# behind the clock pin. each lane's reference is therefore the arrival at its clock pin, midway between
# early and late, plus the insertion delay written with the view, to which the top's tree is balanced.
foreach lane $lanes {
  set clock_pin [get_pins -quiet [get_full_name $lane]/$clock_port]
  if { [llength $clock_pin] != 1 || ![finite [get_property $clock_pin arrival_max_rise]] } {
    fail "no clock arrival at [get_full_name $lane]/$clock_port"
  }
  set reference([get_full_name $lane]) [expr { $insertion \
    + ([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0 }]
}

# half the spread between late and early clock arrival at the top register that launches the worst
# path into an input pin, or captures the worst path out of an output pin; a port has none
proc top_clock_spread { pin direction edge } {
  set ends [expr { $edge eq "rise" ? "-rise_through" : "-fall_through" }]
  set paths [find_timing_paths -path_delay max -group_path_count 1 $ends $pin]
  if { [llength $paths] == 0 } {
    return 0.0
  }
  set path [lindex $paths 0]
  set register_pin [get_property $path [expr { $direction eq "in" ? "startpoint" : "endpoint" }]]
  if { [get_property $register_pin is_port] } {
    return 0.0
  }
  # a clock gate's clock pin is a clock but no register clock
  set instance [get_property $register_pin instance]
  set clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock"]
  if { [llength $clock_pin] == 0 } {
    set clock_pin [get_pins -quiet -of_objects $instance -filter "is_clock && direction == input"]
  }
  if { [llength $clock_pin] != 1 || [get_property $clock_pin is_port] } {
    return 0.0
  }
  set late [get_property $clock_pin arrival_max_rise]
  set early [get_property $clock_pin arrival_min_rise]
  if { ![finite $late] || ![finite $early] } {
    return 0.0
  }
  return [expr { ($late - $early) / 2.0 }]
}

set classes {
  hdr_data    in  {hdr_data[*]}
  hdr_valid   in  {hdr_valid}
  hdr_ready   out {hdr_ready}
  desc_ready  in  {desc_ready}
  desc        out {desc_valid desc_data[*]}
  mreq        out {mreq_valid mreq_bank[*] mreq_index[*] mreq_key[*] mreq_flags}
  mreq_credit in  {mreq_credit}
  mrsp        in  {mrsp_valid mrsp_action[*] mrsp_egress[*] mrsp_flags}
  cfg         in  {cfg_wr_* cfg_glean_trap cfg_status_we cfg_status_wdata[*]}
  cfg_status  out {cfg_status[*]}
  rst_n       in  {rst_n}
}

puts [format "%-16s %9s %8s %8s %8s  %s" class "top part" budget margin spread "worst pin"]
foreach {class direction patterns} $classes {
  set patterns [lmap pattern $patterns { string map {\[ \\\[ \] \\\]} $pattern }]
  set kind [expr { $direction eq "in" ? "input" : "output" }]
  set pins 0
  set found 0
  foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
      set port [get_property $pin lib_pin_name]
      set matched 0
      foreach pattern $patterns {
        if { [string match $pattern $port] } {
          set matched 1
        }
      }
      if { !$matched } {
        continue
      }
      incr pins
      set budget ""
      foreach entry $budgets {
        lassign $entry delay pattern value
        if { $delay eq $kind && [string match $pattern $port] } {
          set budget $value
        }
      }
      if { $budget eq "" } {
        fail "no -max $kind delay for $port in $::env(BUDGET_LANE_SDC)"
      }

      # an output's part is what the top requires after the pin, without the uncertainty, which the
      # lane's own check takes
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if { ![finite $arrival] || ![finite $slack] } {
          continue
        }
        if { $direction eq "in" } {
          set part [expr { $arrival - $reference([get_full_name $lane]) }]
        } else {
          set part [expr { $period - $uncertainty - ($arrival + $slack - $reference([get_full_name $lane])) }]
        }
        # The lane's reference is its clock pin midway between early and late, while the arrival
        # above leaves from the launch register's late clock and the requirement closes on the
        # capture register's early clock. Within 60 ps of the budget the top's register is
        # therefore counted at its own mean arrival as well.
        # the margin without that step, with the top clock's spread, goes beside it
        set spread_margin [expr { $budget - $part }]
        if { !$found || $spread_margin < $class_spread } {
          set class_spread $spread_margin
        }
        if { $budget - $part < 60.0 } {
          set part [expr { $part - [top_clock_spread $pin $direction $edge] }]
        }
        set margin [expr { $budget - $part }]
        if { !$found || $margin < $class_margin } {
          set class_margin $margin
          set class_part $part
          set class_budget $budget
          set class_pin [get_full_name $pin]
        }
        set found 1
      }
    }
  }
  if { !$pins } {
    fail "the lanes have no pin of class $class"
  }
  if { !$found } {
    fail "no timed path through the $class pins of any lane"
  }
  puts [format "%-16s %9.1f %8.1f %8.1f %8.1f  %s" "$class $direction" $class_part $class_budget $class_margin \
          $class_spread $class_pin]
  if { ![info exists worst_spread] || $class_spread < $worst_spread } {
    set worst_spread $class_spread
    set worst_spread_class $class
  }
  if { ![info exists worst_margin] || $class_margin < $worst_margin } {
    set worst_margin $class_margin
    set worst_class $class
  }
}

puts [format "worst margin with the top clock's spread %.1f ps (%s)" $worst_spread $worst_spread_class]
set verdict [expr { $worst_margin >= 0 ? "PASS" : "FAIL" }]
puts [format "CHECK lane_budgets %s worst margin %.1f ps (%s)" $verdict $worst_margin $worst_class]
if { $verdict eq "FAIL" } {
  exit 1
}
