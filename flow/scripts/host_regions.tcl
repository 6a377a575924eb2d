# fences for the band logic. without them the placer draws the whole band
# towards the die centre, where the replicated arbitration meets, and a far
# bank's read data then runs 100 um to its compare logic. each bank pair's
# logic is held beside the pair, and each lane's request queue and response
# multiplexer in the band edge rows between that lane and the die centre.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# the hierarchy that holds a macro, as a name prefix: gen_bank\[6\].u_bank. for
# gen_bank\[6\].u_bank.u_sram.u_macro
proc owner_prefix { inst levels } {
  set parts [split [$inst getName] .]
  return "[join [lrange $parts 0 end-$levels] .]."
}

proc fence { block name box prefixes } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set members 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      continue
    }
    foreach prefix $prefixes {
      if { [string first $prefix [$inst getName]] == 0 } {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "fence %s: %d cells in %.1f %.1f %.1f %.1f" $name $members \
    {*}[lmap value $box { expr { double($value) / $dbu } }]]
}

set lanes [macros_of $block irb_lane]
set banks [macros_of $block fakeram7_256x256]

# the band lies between the lane rows; the banks and the crossing strip above them split it
set band_bottom [$die yMin]
set band_top [$die yMax]
foreach lane $lanes {
  set box [$lane getBBox]
  if { [$lane getOrient] eq "MX" } {
    set band_bottom [expr { max($band_bottom, [$box yMax]) }]
  } else {
    set band_top [expr { min($band_top, [$box yMin]) }]
  }
}
set bank_bottom [[[lindex $banks 0] getBBox] yMin]
set bank_top [[[lindex $banks 0] getBBox] yMax]
set rows_above [$die yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $bank_top && [$box yMin] < $rows_above } {
    set rows_above [$box yMin]
  }
}

# bank pairs: the pair and a margin on either side, which leaves the rest of
# each gap between pairs to the configuration and AXI logic that feeds them all
set margin [expr { round(8.0 * $dbu) }]
set pair 0
set pair_edges {}
foreach {west east} $banks {
  set from [expr { max([$die xMin], [[$west getBBox] xMin] - $margin) }]
  set to [expr { min([$die xMax], [[$east getBBox] xMax] + $margin) }]
  fence $block bank_pair_$pair [list $from $bank_bottom $to $bank_top] \
    [list [owner_prefix $west 2] [owner_prefix $east 2]]
  lappend pair_edges $from $to
  incr pair
}

# the configuration and the AXI slave: the gap between the two western pairs,
# at the banks' height, so that the table write data leaves for all banks and
# lanes from the band rather than along its crowded south edge. the gap lies
# over lane 2 with the AXI ports under it, and the AXI wires climb over the
# lane; in the gap between the inner pairs they took the channel between
# lanes 2 and 3, right below, and filled its mouth.
set config_from [lindex $pair_edges 1]
set config_to [lindex $pair_edges 2]
fence $block configuration [list $config_from $bank_bottom $config_to $bank_top] {u_config. u_axi_slave.}

# lanes: the band edge rows under the half of each lane nearer the die centre,
# out to the middle of the channel, since every queue feeds all eight banks
set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach lane $lanes {
  set box [$lane getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $middle < $centre } {
    set from $middle
    set to $centre
  } else {
    set from $centre
    set to $middle
  }
  if { [$lane getOrient] eq "MX" } {
    set rows [list $from $band_bottom $to $bank_bottom]
  } else {
    set rows [list $from $rows_above $to $band_top]
  }
  # lane u_laneK keeps its queue and response multiplexer in gen_lane\[K\]
  if { ![regexp {([0-9]+)$} [$lane getName] -> index] } {
    utl::error FLW 953 "lane [$lane getName] has no index in its name"
  }
  fence $block lane${index}_rows $rows [list "gen_lane\\\[$index\\\]."]
}
