# each SRAM clock pin gets a buffer of its own beside it, fed from the net of
# the built tree that brings it nearest to the registers' mean arrival less a
# lead. the pin lies at the top of the macro's pin edge, up to 84 um from the
# registers, so distances count from the pin and the long wire carries only the
# buffer's input. clocking an SRAM a little ahead of its registers gives its
# inputs the hold that its 50 ps window asks for, and its read data the same
# time for setup. timing is then repaired here, with the tree built and the
# constraints read again.

global sram_clock_pins wire_delay_per_um buffer_delay dbu

set sram_clock_lead 40.0
set wire_delay_per_um 1.0
set buffer_delay 30.0
set buffer_master BUFx4_ASAP7_75t_R
set trial_count 12

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the mean arrival of each clock at its registers
proc mean_register_arrivals { } {
  set totals [dict create]
  set counts [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if { ![string match SDFH* [get_property $cell ref_name]] } {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      if { ![dict exists $totals $name] } {
        dict set totals $name 0.0
      }
      dict set totals $name [expr { [dict get $totals $name] + [get_property $pin arrival_max_rise] }]
      dict incr counts $name
    }
  }
  set means [dict create]
  dict for {name total} $totals {
    dict set means $name [expr { $total / [dict get $counts $name] }]
  }
  return $means
}

proc register_net { net } {
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# whether a clock gate stands above a tree buffer
proc behind_gate { inst } {
  set input [$inst findITerm A]
  while { $input ne "NULL" && [$input getNet] ne "NULL" } {
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return 0
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return 1
    }
    set input [$driver findITerm A]
  }
  return 0
}

# nets driven by the tree's own buffers, with the arrival at their driver, the
# clocks that they carry and whether a clock gate stands above them
proc tree_nets { block } {
  set nets {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    # where asked, a net that clocks registers is passed over, since the
    # buffer and its long wire would make them late against the rest
    if { [info exists ::sram_clock_inner_nets] && [register_net [$output getNet]] } {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    set arrival [get_property $pin arrival_max_rise]
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    lappend nets [list [$output getNet] $inst $arrival $clocks [behind_gate $inst]]
  }
  return $nets
}

set means [mean_register_arrivals]
set candidates [tree_nets $block]
dict for {name mean} $means {
  puts [format "sram clocks: %s reaches its registers at %.1f ps on average" $name $mean]
}

# tree nets ranked by how near the wire model brings an SRAM to its aim, with
# the wire from each net's driver counted by distance
proc ranked_nets { candidates pin_x pin_y aim count } {
  global wire_delay_per_um buffer_delay dbu
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    lassign [$driver getLocation] x y
    set distance [expr { double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu }]
    lappend ranked [list [expr { abs($arrival + $wire_delay_per_um * $distance + $buffer_delay - $aim) }] $net]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr { $count - 1 }]] { lindex $entry 1 }]
}

# where asked, the buffer stands beside the driver of the net it hangs on and
# drives the long wire to the SRAM itself, so that the tree net takes only its
# input: with the buffer beside the pin, the wire of up to 84 um on an inner
# net of the top delayed two bank compare gates and a lane clock pin by 60 ps
proc buffer_place { buffer net } {
  if { ![info exists ::sram_clock_buffer_at_driver] } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x $y
    }
  }
}

# the model misses long thin wires, so each SRAM tries the nets that it ranks
# first and keeps the one whose timed arrival comes nearest to the aim
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  $iterm connect $root
  set name [[$iterm getInst] getName]
  set clock [get_full_name [lindex [get_property [get_pins $name/clk] clocks] 0]]
  set target [expr { [dict get $means $clock] - $sram_clock_lead }]
  # only free-running nets of the SRAM's own clock: with inner nets alone on
  # offer, three bank SRAMs of layout run 051 were hung on the axi_clk tree,
  # one of them behind a clock gate of the AXI slave
  set own [lmap candidate $candidates {
    lassign $candidate net driver arrival clocks gated
    if { $gated || [lsearch -exact $clocks $clock] < 0 } { continue }
    set candidate
  }]
  set trials [ranked_nets $own $pin_x $pin_y $target $trial_count]
  $iterm disconnect
  $iterm connect [lindex $trials 0]
  set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $name/clk] \
    -location [list [expr { double($pin_x) / $dbu }] [expr { double($pin_y) / $dbu - 1.0 }]] \
    -buffer_name sram_clkbuf -net_name sram_clk]
  set input [$buffer findITerm A]
  set best NULL
  set best_error 1e12
  foreach net $trials {
    $input disconnect
    $input connect $net
    buffer_place $buffer $net
    estimate_parasitics -placement
    set error [expr { abs([get_property [get_pins $name/clk] arrival_max_rise] - $target) }]
    if { $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  buffer_place $buffer $best
}

estimate_parasitics -placement
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  set name [[$iterm getInst] getName]
  puts [format "sram clocks: %s at %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
