# two groups of spare cells in the lane, each of half the spare area: one beside
# the adjacency hit registers, one beside the status register. a group stays in
# the rows under the SRAMs, since the pin channels between them are the lane's
# most crowded wiring.

source [file join [file dirname [info script]] spare_cells.tcl]

set spare_share 0.03
set flops_per_group 8

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [expr { $spare_share * [standard_cell_area $block] / 2 }]
set clock_net [[$block findBTerm core_clk] getNet]

set sram_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set sram_bottom [expr { min($sram_bottom, [[$inst getBBox] yMin]) }]
  }
}
set highest [expr { $sram_bottom - round((sqrt(3.0 * $area) / 2 + 1.0) * $dbu) }]

set total 0
foreach {group prefix} {adjacency u_lookup.result_hit status u_output.status} {
  lassign [centre_of [instances_with_prefix $block $prefix]] x y
  incr total [spare_group $block $group $x [expr { min($y, $highest) }] $area $flops_per_group $clock_net]
}
puts "spare cells: $total instances named ${spare_prefix}*"

# the new cells take their supply pins from the grid's connection rules
global_connect
