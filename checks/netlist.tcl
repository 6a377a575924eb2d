# make passes the DEF, its LEFs and the netlist to write in CHECK_DEF, CHECK_LEFS and CHECK_NETLIST

foreach name {CHECK_DEF CHECK_LEFS CHECK_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "netlist: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF)]] {
    if {![file readable $file]} {
        puts "netlist: $file cannot be read"
        exit 1
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# taps, fill and decaps have no function and no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
