# every register of the netlist stays, read or not: unread ones are taps that
# the metal-only revision wires up, and the floorplan's sweep of dead logic
# would remove them. the scan swap rebuilds the flops without this mark.

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "keep registers: $kept flops held through the floorplan"
