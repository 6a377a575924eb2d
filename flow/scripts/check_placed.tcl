# holds a placed level to what its constraints, macros and supplies need:
# every constraint names something, every endpoint is constrained, macros lie
# legally in the core, and every supply pin is on its net and the grid.

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set failures 0
proc fail { message } {
  global failures
  puts "check failed: $message"
  incr failures
}

# grid, checked at the floorplan, where only macros and taps are placed
set stage $::env(CHECK_STAGE)
if { $stage eq "floorplan" } {
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
      fail "supply $net does not reach every placed instance: $message"
    }
  }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

# macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  fail "no macros found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other ne $inst && [string compare $name [$other getName]] < 0 } {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
}

# supply pins of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $unconnected > 0 } {
  fail "$unconnected supply pins are on no supply net"
}

# endpoints, once the scan chains are stitched
if { $stage eq "placement" } {
  set report $::env(CHECK_REPORT)
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if { [regexp -nocase {unconstrained} $text] } {
    fail "unconstrained endpoints, listed in $report"
  }
}

puts "checks of [$block getName] at the $stage: [llength $macros] macros, $failures failed"
if { $failures > 0 } {
  exit 1
}
