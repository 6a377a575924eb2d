# static drop of a placed level before routing, at a uniform switching activity and the
# specification's SRAM power, with the grid fed from its top straps. it compares placements
# and grids; the signed-off drop comes from the routed layout's workload.
foreach name {DROP_DB DROP_LIBS DROP_SDC DROP_ACTIVITY DROP_SRAM_MW DROP_OUT} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 995 "$name is not set"
  }
}
read_db $::env(DROP_DB)
foreach lib $::env(DROP_LIBS) {
  read_liberty $lib
}
read_sdc $::env(DROP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_power_activity -global -activity $::env(DROP_ACTIVITY)
set_power_activity -input -activity $::env(DROP_ACTIVITY)
foreach {master power} $::env(DROP_SRAM_MW) {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr { $power / 1000.0 }]
  }
}
report_power

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
file mkdir $::env(DROP_OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(DROP_OUT)/$net.csv
}
