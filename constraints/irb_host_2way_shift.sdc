# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 55 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 8 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 8 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bank SRAM view is characterized at the typical corner only, so its cells carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# test pins
# Scan shift: every clock gate open, every register on its chain and both reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# axi4-lite
set_input_delay {*}$axi -min 0 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$axi -max 3000 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_output_delay {*}$axi -min 0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$axi -max 3000 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# headers and descriptors
set_input_delay {*}$core -min 0 [get_ports {hdr*_valid hdr*_data[*] desc*_ready}]
set_input_delay {*}$core -max 3000 [get_ports {hdr*_valid hdr*_data[*] desc*_ready}]
set_output_delay {*}$core -min 0 [get_ports {hdr*_ready desc*_valid desc*_data[*]}]
set_output_delay {*}$core -max 3000 [get_ports {hdr*_ready desc*_valid desc*_data[*]}]

# resets
# The tester drives both resets in step with the shift clock, and test_mode passes them around the synchronizers.
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$core -max 3000 [get_ports core_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]
set_input_delay {*}$axi -max 3000 [get_ports axi_rst_n]

# scan
# Chain 49 is the one on axi_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 49} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 3000 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[49]}]
set_input_delay {*}$axi -max 3000 [get_ports {scan_in[49]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[49]}]
set_output_delay {*}$axi -max 3000 [get_ports {scan_out[49]}]
