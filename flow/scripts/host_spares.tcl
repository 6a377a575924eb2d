# a group of spare cells beside each bank pair's compare and response
# registers, together the spare share of the top's cell area. the groups lie in
# the pair fences, which they join with the repair buffers.

source [file join [file dirname [info script]] spare_cells.tcl]

set spare_share 0.03
set flops_per_group 8

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x256" } {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
set area [expr { $spare_share * [standard_cell_area $block] / ([llength $banks] / 2) }]

set total 0
set pair 0
foreach {west east} $banks {
  set registers {}
  foreach bank [list $west $east] {
    # gen_bank\[6\].u_bank.u_sram.u_macro holds its compare in gen_bank\[6\].u_bank.u_compare.
    set owner [join [lrange [split [$bank getName] .] 0 end-2] .]
    lappend registers {*}[instances_with_prefix $block $owner.u_compare.response_]
  }
  incr total [spare_group $block pair$pair {*}[centre_of $registers] $area $flops_per_group $clock_net]
  incr pair
}
puts "spare cells: $total instances named ${spare_prefix}*"

source [file join [file dirname [info script]] fence_adopt.tcl]

# the new cells take their supply pins from the grid's connection rules
global_connect
