# the case's top as a database, from its netlist and the LEFs in CASE_LEFS
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_verilog $::env(CASE_NETLIST)
link_design irb_host
write_db $::env(CASE_DB)
