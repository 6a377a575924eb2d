# the handshake wires that cross the band and a channel (the headers of lanes
# 1 and 3, the descriptors of lanes 0 and 2) have no slack to spare at 833 ps,
# so they route on M6 and M7, whose resistance is about 60% of M4's and M5's.
# the buffers that later steps put on them keep the layers. the data buses
# have slack and stay on all layers.
set crossing_nets {}
foreach port [get_ports {hdr1_valid hdr1_ready hdr3_valid hdr3_ready desc0_valid desc0_ready desc2_valid desc2_ready}] {
  lappend crossing_nets [get_nets -of_objects $port]
}
if { [llength $crossing_nets] != 8 } {
  utl::error FLW 991 "expected the nets of 8 handshake ports, found [llength $crossing_nets]"
}
set_net_routing -layers M6-M7 $crossing_nets
puts "crossings: [llength $crossing_nets] handshake nets routed on M6 and M7"

source [file join [file dirname [info script]] .. flow scripts host_spares.tcl]
