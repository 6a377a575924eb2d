# revision A1, change a: a MAC-VRF miss is trapped rather than flooded when
# the request's flag is set. the action's low bit becomes
# action[0] | (action[1] & flags) ahead of the response register, one AO22 at
# each bank, with the low bit on both B inputs since no input may be tied high.

source [file join [file dirname [info script]] spare_eco.tcl]

eco_read_design

set banks {}
foreach inst [[eco_block] getInsts] {
  if { [regexp {^(.*)\.u_compare\.response_action\[0\]$} [eco_plain_name $inst] -> bank] } {
    lappend banks $bank
  }
}
if { [llength $banks] == 0 } {
  utl::error ECO 20 "no bank compare registers"
}

# taps, with their slack read before the first edit. both action bits are
# taken ahead of the buffers in front of their registers: hold repair put
# them there, the new gate's delay takes their place, and the compare is the
# level's critical path. such a buffer stays, driving nothing. the flag is
# early and is taken at its register's pin.
set taps [dict create]
foreach bank [lsort -dictionary $banks] {
  set low [eco_register $bank.u_compare.response_action\[0\]]
  set high [eco_register $bank.u_compare.response_action\[1\]]
  set flags [eco_register $bank.u_compare.response_flags]
  lassign [eco_slack $low D] low_setup low_hold
  lassign [eco_slack $high D] high_setup high_hold
  puts [format "%s A0, worst of both corners: action\[0\] setup %.1f hold %.1f ps, action\[1\] setup %.1f hold %.1f ps" \
    $bank $low_setup $low_hold $high_setup $high_hold]
  foreach bit {0 1} register [list $low $high] {
    set pin_net [eco_pin_net $register D]
    set tap($bit) [eco_source_net $pin_net]
    if { $tap($bit) ne $pin_net } {
      puts "$bank: action\[$bit\] is taken at [$tap($bit) getName], ahead of the buffers that drive [$pin_net getName]"
    }
  }
  set critical_bit [expr { $low_setup <= $high_setup ? 0 : 1 }]
  dict set taps $bank [list $low $tap(0) $tap(1) [eco_pin_net $flags D] $critical_bit]
}

eco_begin

# the gate lies between the register and the driver of whichever action bit
# has less setup slack, since both bits now pass through it
foreach bank [dict keys $taps] {
  lassign [dict get $taps $bank] register low_net high_net flags_net critical_bit
  set critical_net [expr { $critical_bit ? $high_net : $low_net }]
  set gate [eco_spare AO22x1_ASAP7_75t_R [list $critical_net $register]]
  regexp {\[([0-9]+)\]} $bank -> number
  set trap [eco_new_net a1_trap_bank$number]
  eco_connect $gate A1 $high_net
  eco_connect $gate A2 $flags_net
  eco_connect $gate B1 $low_net
  eco_connect $gate B2 $low_net
  eco_connect $gate Y $trap
  eco_connect $register D $trap
  puts "$bank: [$gate getName] drives action\[0\] from [$low_net getName], [$high_net getName] and [$flags_net getName], placed by action\[$critical_bit\]"
}

eco_reroute $::env(ECO_DRC_REPORT)
write_db $::env(ECO_OUT)
