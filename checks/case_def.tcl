# make own-checks-cases turns a case's netlist into an unplaced DEF, passing the LEFs, the netlist,
# its top and the DEF to write in CHECK_LEFS, CHECK_NETLIST, CHECK_LEVEL and CHECK_DEF

foreach name {CHECK_LEFS CHECK_NETLIST CHECK_LEVEL CHECK_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "case: $name is not set"
        exit 1
    }
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
write_def $::env(CHECK_DEF)
