# the lane's constraints as committed, with the budget of the mac-vrf responses cut from 460 ps to
# 100 ps, below the top's part of tests/cases/lane_budgets_host.v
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

# headers
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -max 690 [get_ports {hdr_data[*]}]
# hdr_valid acts in its own cycle on the input slots' clock gate enables, which are clocked ahead of the
# mean arrival; the top's part of its path is the shorter one, so 70 ps of the budget move to the lane
set_input_delay {*}$core -max 620 [get_ports hdr_valid]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]
set_output_delay {*}$core -max 690 [get_ports hdr_ready]

# descriptors
set_input_delay {*}$core -min 0 [get_ports desc_ready]
# desc_ready selects in its own cycle between loading and holding about 190 head registers; as for
# hdr_valid, 70 ps of its budget move to the lane
set_input_delay {*}$core -max 660 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 730 [get_ports {desc_valid desc_data[*]}]

# mac-vrf requests and credits
set_output_delay {*}$core -min 0 [get_ports {mreq_valid mreq_bank[*] mreq_index[*] mreq_key[*] mreq_flags}]
set_output_delay {*}$core -max 260 [get_ports {mreq_valid mreq_bank[*] mreq_index[*] mreq_key[*] mreq_flags}]
set_input_delay {*}$core -min 0 [get_ports mreq_credit]
set_input_delay {*}$core -max 180 [get_ports mreq_credit]

# mac-vrf responses
set_input_delay {*}$core -min 0 [get_ports {mrsp_valid mrsp_action[*] mrsp_egress[*] mrsp_flags}]
set_input_delay {*}$core -max 100 [get_ports {mrsp_valid mrsp_action[*] mrsp_egress[*] mrsp_flags}]

# configuration and status
set_input_delay {*}$core -min 0 [get_ports {cfg_wr_* cfg_glean_trap cfg_status_we cfg_status_wdata[*]}]
set_input_delay {*}$core -max 420 [get_ports {cfg_wr_* cfg_glean_trap cfg_status_we cfg_status_wdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {cfg_status[*]}]
set_output_delay {*}$core -max 430 [get_ports {cfg_status[*]}]

# reset
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 420 [get_ports rst_n]

# scan
# Scan pins are idle in functional operation. Their nominal budget of one port buffer leaves the flow
# the whole cycle for the scan_en tree and the shift paths, whose hold it repairs here.
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 50 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 50 [get_ports {scan_out[*]}]
