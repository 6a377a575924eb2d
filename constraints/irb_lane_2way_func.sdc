# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are characterized at the typical corner only, so their cells carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# test pins
# Both pins are 0 in functional operation. The flow leaves them free so that the shift paths
# are timed and get hold repair at the functional clock; sign-off holds them at 0.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every budget below is the top's part of that pin's path, measured on the derivative's first routed top
# (layout run 086) with the lane budget report, plus a margin of 5 to 60 ps for the top's next layout.
# A budget is set per port where the top's part differs by more than about 50 ps within a class.

# headers
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -max 720 [get_ports {hdr_data[*]}]
set_input_delay {*}$core -max 595 [get_ports hdr_valid]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]
set_output_delay {*}$core -max 640 [get_ports hdr_ready]

# descriptors
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set_input_delay {*}$core -max 650 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 775 [get_ports {desc_data[*]}]
set_output_delay {*}$core -max 735 [get_ports desc_valid]

# mac-vrf requests and credits
set_output_delay {*}$core -min 0 [get_ports {mreq_valid mreq_bank[*] mreq_index[*] mreq_key[*] mreq_flags}]
set_output_delay {*}$core -max 480 [get_ports {mreq_valid mreq_bank[*] mreq_index[*] mreq_key[*] mreq_flags}]
set_input_delay {*}$core -min 0 [get_ports mreq_credit]
set_input_delay {*}$core -max 260 [get_ports mreq_credit]

# mac-vrf responses
set_input_delay {*}$core -min 0 [get_ports {mrsp_valid mrsp_action[*] mrsp_egress[*] mrsp_flags}]
set_input_delay {*}$core -max 700 [get_ports {mrsp_action[*] mrsp_egress[*] mrsp_flags}]
set_input_delay {*}$core -max 330 [get_ports mrsp_valid]

# configuration and status
set_input_delay {*}$core -min 0 [get_ports {cfg_wr_* cfg_glean_trap cfg_status_we cfg_status_wdata[*]}]
set_input_delay {*}$core -max 610 [get_ports {cfg_wr_data[*]}]
set_input_delay {*}$core -max 590 [get_ports {cfg_wr_index[*]}]
set_input_delay {*}$core -max 570 [get_ports {cfg_wr_way[*]}]
set_input_delay {*}$core -max 380 [get_ports {cfg_wr_table[*]}]
set_input_delay {*}$core -max 515 [get_ports cfg_wr_valid]
set_input_delay {*}$core -max 640 [get_ports cfg_glean_trap]
set_input_delay {*}$core -max 490 [get_ports cfg_status_we]
set_input_delay {*}$core -max 620 [get_ports {cfg_status_wdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {cfg_status[*]}]
set_output_delay {*}$core -max 585 [get_ports {cfg_status[*]}]

# reset
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 440 [get_ports rst_n]

# scan
# Scan pins are idle in functional operation. Their nominal budget of one port buffer leaves the flow
# the whole cycle for the scan_en tree and the shift paths, whose hold it repairs here.
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 50 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 50 [get_ports {scan_out[*]}]
