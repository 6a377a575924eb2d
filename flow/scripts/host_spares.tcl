# a group of spare cells beside each bank's compare and response registers,
# together the spare share of the top's cell area. the groups lie in the pair
# fences, which they join with the repair buffers. one group for a pair of
# banks stood at the mean of both banks' registers, which the placer may put
# 60 um apart, and change a of revision A1 then reached bank 5's response
# register over 81 um of wire and missed setup by 31 ps (layout run 065).

source [file join [file dirname [info script]] spare_cells.tcl]

set spare_share 0.03
set flops_per_group 4

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x256" } {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
set area [expr { $spare_share * [standard_cell_area $block] / [llength $banks] }]

set total 0
foreach bank $banks {
  # gen_bank\[6\].u_bank.u_sram.u_macro holds its compare in gen_bank\[6\].u_bank.u_compare.
  set owner [join [lrange [split [$bank getName] .] 0 end-2] .]
  regexp {\[([0-9]+)\\?\]} $owner -> index
  set registers [instances_with_prefix $block $owner.u_compare.response_]
  incr total [spare_group $block bank$index {*}[centre_of $registers] $area $flops_per_group $clock_net]
}
puts "spare cells: $total instances named ${spare_prefix}*"

source [file join [file dirname [info script]] fence_adopt.tcl]

# the new cells take their supply pins from the grid's connection rules
global_connect
