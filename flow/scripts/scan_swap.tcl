# the scan flop has two pins more than the flop it replaces, so dbInst::swapMaster
# refuses it. each flop is rebuilt under its own name instead, which keeps the
# register names that equivalence checking pairs with the RTL.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops by master name
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour] } {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  }
}

foreach entry $flops {
  lassign $entry inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master eq "NULL" } {
    utl::error FLW 901 "no scan master $scan_master_name for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0 } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# any other register or latch would be left off the chains
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDFL|DHL|DLL)} $master_name] } {
    incr plain
    puts "not a scan flop: [$inst getName] ($master_name)"
  }
}
if { $plain > 0 } {
  utl::error FLW 902 "$plain sequential cells have no scan twin"
}
puts "scan swap: [llength $flops] flops replaced"
global_connect
