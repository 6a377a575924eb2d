# the lane's constraints as committed, which the chip top cannot read alone: they source the sign-off
# helper and test its mode variable, name a port that the lane lacks, and give the driving cell by the
# slow corner's library
create_clock -name core_clk -period 943 [get_ports core_clk]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_output_delay -clock core_clk -max 420 [get_ports desc_valid]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports request]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 380 [get_ports request]
set_output_delay {*}$core -max 420 [get_ports result]
