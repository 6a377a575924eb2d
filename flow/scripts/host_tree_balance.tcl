# the tree builder leaves the registers behind each clock gate, the ungated
# registers on each leaf buffer and each lane (its registers its own insertion
# delay behind its clock pin) within about 25 ps of each other, but the SRAM
# clock buffers that hung on leaf nets and the timing repair after them spread
# these groups over 73 ps by layout run 047, so that registers exchanging data
# across gates missed the skew target. the SRAM buffers now hang on inner tree
# nets, and the groups are measured again once the tree stage's repair is
# done. every group that ends early gets pad buffers in front of its gate,
# leaf buffer or lane pin, one a round, until it lies within three quarters of
# a pad of the aim, the group at the ninth decile: a later group cannot be
# brought earlier by a pad, and one late outlier would otherwise delay all.
# lanes count towards the aim but get no pad here: with the configuration
# fence over lane 2 its gate set a late aim, a whole pad went on each lane
# pin, and the routed lanes ended 20 to 31 ps behind the top's registers
# (layout runs 069 and 070), which the routed repair cannot undo. the routed
# repair pads an early lane on extracted wires instead.

# insertion delay of the lane at the slow corner, written with its views
set source [open $::env(LANE_CLOCK_INSERTION)]
set ::lane_insertion [string trim [read $source]]
close $source
puts [format "clock balance: lane registers %.1f ps behind the lane's clock pin" $::lane_insertion]

# the first clock gate above a register, or its own leaf buffer when it has none
proc balance_point { iterm } {
  set leaf NULL
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [$inst findITerm CLK]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      break
    }
    if { $leaf eq "NULL" } {
      set leaf $input
    }
    set net [$input getNet]
  }
  return $leaf
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# register clock pins of core_clk by the point that feeds them, lanes apart
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "irb_lane" } {
    set iterm [$inst findITerm core_clk]
    dict set groups [iterm_name $iterm] [list $iterm lane [iterm_name $iterm]]
    continue
  }
  if { ![string match SDFH* $master] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  set pin [iterm_name $iterm]
  if { [lsearch [lmap clock [get_property [get_pins $pin] clocks] { get_full_name $clock }] core_clk] < 0 } {
    continue
  }
  set point [balance_point $iterm]
  if { $point eq "NULL" } {
    continue
  }
  set key [iterm_name $point]
  if { ![dict exists $groups $key] } {
    dict set groups $key [list $point registers]
  }
  dict lappend groups $key $pin
}

proc group_mean { entry } {
  set pins [lassign $entry point kind]
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  set mean [expr { $total / [llength $pins] }]
  if { $kind eq "lane" } {
    set mean [expr { $mean + $::lane_insertion }]
  }
  return $mean
}

proc balance_clock_groups { groups } {
  set pad_master BUFx2_ASAP7_75t_R
  set pad_delay 32.0
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set pads 0
  for { set round 0 } { $round < 5 } { incr round } {
    estimate_parasitics -placement
    set means [dict map {key entry} $groups { group_mean $entry }]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "clock balance: round %d, %d groups from %.1f to %.1f ps, %d pads so far" \
      $round [dict size $means] $earliest $latest $pads]
    if { $round == 0 } {
      set ordered [lsort -real -index 1 [lmap {key mean} $means { list $key $mean }]]
      set target [lindex $ordered [expr { int(0.9 * ([llength $ordered] - 1)) }] 1]
      foreach entry [lrange $ordered end-2 end] {
        puts [format "clock balance: late group %s at %.1f ps" {*}$entry]
      }
      puts [format "clock balance: aim %.1f ps" $target]
    }
    set added 0
    dict for {key mean} $means {
      if { $target - $mean <= 0.75 * $pad_delay || [lindex [dict get $groups $key] 1] eq "lane" } {
        continue
      }
      lassign [[lindex [dict get $groups $key] 0] getAvgXY] found x y
      insert_buffer -buffer_cell $pad_master -load_pins [get_pins $key] \
        -location [list [expr { double($x) / $microns }] [expr { double($y) / $microns }]] \
        -buffer_name clock_balance_pad -net_name clock_balance
      incr added
    }
    if { $added == 0 } {
      break
    }
    incr pads $added
  }
  puts "clock balance: $pads pad buffers"
  return $pads
}
