# each SRAM clock pin joins the leaf net of the register tree whose buffer lies
# nearest to it, so the SRAM sees about the registers' clock arrival. timing is
# then repaired here, with the tree built and the constraints read again.

global sram_clock_pins

proc leaf_nets { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match SDFH* $master_name] || [string match DFF* $master_name] } {
        set has_register 1
      } elseif { [regexp {^(BUF|CKINV|INV|HB)} $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if { $has_register } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance { iterm net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return 1e12
  }
  lassign [[$driver getInst] getLocation] x y
  lassign [[$iterm getInst] getLocation] macro_x macro_y
  return [expr { abs($x - $macro_x) + abs($y - $macro_y) }]
}

foreach entry $sram_clock_pins {
  lassign $entry iterm root
  set best $root
  set best_distance 1e12
  foreach leaf [leaf_nets $root] {
    set d [distance $iterm $leaf]
    if { $d < $best_distance } {
      set best $leaf
      set best_distance $d
    }
  }
  $iterm connect $best
  puts "sram clocks: [[$iterm getInst] getName] on [$best getName]"
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
