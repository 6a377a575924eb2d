# the scan outputs are taken off the netlist, as they are off the reference,
# since the RTL ties them low and the chains now drive them.

read_db $::env(EQ_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQ_NETLIST)
