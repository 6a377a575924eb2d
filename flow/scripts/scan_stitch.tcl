# chains are stitched once the cells have a first global placement, so each
# chain runs through one region and the shift wires stay short. chains are of
# one clock only. the scan bits that the RTL leaves free (in the top, those not
# wired to a lane) are given out to the clock domains by their flop counts, the
# largest domain taking the lowest bits.

set block [ord::get_db_block]
set max_chain_length 500
set row_height 5.0

proc port_bits { block base } {
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${base}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index] } {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc free_input { bterm } {
  set net [$bterm getNet]
  return [expr { $net eq "NULL" || [llength [$net getITerms]] == 0 }]
}

proc free_output { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return 1
  }
  set driver [$net getFirstOutput]
  return [expr { $driver eq "NULL" || [string match TIELO* [[[$driver getInst] getMaster] getName]] }]
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 911 "no clock port found behind [[$iterm getInst] getName]"
}

proc fed_by_port { inst } {
  set net [[$inst findITerm D] getNet]
  return [expr { $net ne "NULL" && [llength [$net getBTerms]] > 0 }]
}

set scan_inputs {}
foreach bterm [port_bits $block scan_in] {
  if { [free_input $bterm] } {
    lappend scan_inputs $bterm
  }
}
set scan_outputs {}
foreach bterm [port_bits $block scan_out] {
  if { [free_output $bterm] } {
    lappend scan_outputs $bterm
  }
}
set chain_count [llength $scan_inputs]
if { $chain_count == 0 || $chain_count != [llength $scan_outputs] } {
  utl::error FLW 912 "scan_in has $chain_count bits and scan_out [llength $scan_outputs]"
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] eq "NULL" } {
    continue
  }
  dict lappend domains [clock_of [$inst findITerm CLK]] $inst
}
set sizes [lmap name [dict keys $domains] { list [llength [dict get $domains $name]] $name }]
set domain_names [lmap entry [lsort -integer -decreasing -index 0 $sizes] { lindex $entry 1 }]
if { [llength $domain_names] > $chain_count } {
  utl::error FLW 913 "[llength $domain_names] clock domains for $chain_count chains"
}

# one chain to each domain, then each further chain to the domain with the longest chains
set chains_of [dict create]
foreach name $domain_names {
  dict set chains_of $name 1
}
for { set spare [expr { $chain_count - [llength $domain_names] }] } { $spare > 0 } { incr spare -1 } {
  set longest ""
  set longest_length 0
  foreach name $domain_names {
    set length [expr { double([llength [dict get $domains $name]]) / [dict get $chains_of $name] }]
    if { $length > $longest_length } {
      set longest $name
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

proc location { inst } {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# strips of equal flop counts from west to east, each walked in rows from the south
proc order_strip { flops row_height } {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr { int($y / $row_height) }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  set sorted [lsort -real -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $sorted] { lindex $entry 2 }]
}

set chains {}
foreach name $domain_names {
  set flops [dict get $domains $name]
  set count [dict get $chains_of $name]
  set by_x [lsort -real -index 0 [lmap inst $flops { list [lindex [location $inst] 0] $inst }]]
  set total [llength $by_x]
  for { set k 0 } { $k < $count } { incr k } {
    set first [expr { $k * $total / $count }]
    set last [expr { ($k + 1) * $total / $count - 1 }]
    set strip [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
    lappend chains [list $name [order_strip $strip $row_height]]
  }
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# the RTL ties each scan output low: take the tie cells off before the port moves
proc free_output_port { block bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match TIELO* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

set index 0
foreach chain $chains {
  lassign $chain clock_name flops
  if { [llength $flops] > $max_chain_length } {
    utl::error FLW 914 "chain $index on $clock_name has [llength $flops] flops, over $max_chain_length"
  }

  # a synchronizer's first stage must not end a chain
  set tail [lindex $flops end]
  if { [fed_by_port $tail] && [llength $flops] > 1 } {
    set flops [lreplace $flops end-1 end $tail [lindex $flops end-1]]
  }

  set previous [[lindex $scan_inputs $index] getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [lindex $scan_inputs $index] connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  set scan_output [lindex $scan_outputs $index]
  free_output_port $block $scan_output
  $scan_output connect $previous

  puts [format "scan chain %d: %s, %d flops" $index $clock_name [llength $flops]]
  incr index
}
