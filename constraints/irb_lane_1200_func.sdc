# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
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
# The input slots are clocked behind their clock gates, up to 36 ps after the mean arrival at the fast
# corner, and an earlier gate would take that time from hdr_valid's enable setup. The lane's repair
# counts 60 ps of the top's path instead, which lanes 1 and 3 exceed (about 100 ps across the band).
# Where the top delivers less, on the short paths of lanes 0 and 2 (about 27 ps), the hold that the
# lane still needs stands in its timing view at the pin, and the top's repair and sign-off hold it.
set_input_delay {*}$core -min 60 [get_ports {hdr_valid hdr_data[*]}]
# The top's part is 380 ps outside, its port buffer and the crossing of lanes 1 and 3 (303 ps in
# release 1.1, about 225 ps once those buffers are SLVT) and 35 ps in hand.
set_input_delay {*}$core -max 640 [get_ports {hdr_data[*]}]
# hdr_valid acts in its own cycle on the input slots' clock gate enables and on the slots' ready logic;
# the top's part of its path is shorter than that of the data, and 70 ps move to the lane as in release 1.1
set_input_delay {*}$core -max 570 [get_ports hdr_valid]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]
set_output_delay {*}$core -max 640 [get_ports hdr_ready]

# descriptors
# the top's shortest path to this pin was 25 ps at the fast corner in release 1.1
set_input_delay {*}$core -min 15 [get_ports desc_ready]
# desc_ready selects in its own cycle between loading and holding about 190 head registers; the top's
# part is 420 ps outside and 223 ps of buffers in release 1.1, about 185 ps in SLVT
set_input_delay {*}$core -max 610 [get_ports desc_ready]
# the crossing of lanes 0 and 2 took 301 ps of RVT buffers after the lane's pin in release 1.1, about
# 200 ps in SLVT
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 650 [get_ports {desc_valid desc_data[*]}]

# mac-vrf requests and credits
set_output_delay {*}$core -min 0 [get_ports {mreq_valid mreq_bank[*] mreq_index[*] mreq_key[*] mreq_flags}]
set_output_delay {*}$core -max 260 [get_ports {mreq_valid mreq_bank[*] mreq_index[*] mreq_key[*] mreq_flags}]
set_input_delay {*}$core -min 0 [get_ports mreq_credit]
set_input_delay {*}$core -max 180 [get_ports mreq_credit]

# mac-vrf responses
set_input_delay {*}$core -min 0 [get_ports {mrsp_valid mrsp_action[*] mrsp_egress[*] mrsp_flags}]
set_input_delay {*}$core -max 460 [get_ports {mrsp_valid mrsp_action[*] mrsp_egress[*] mrsp_flags}]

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
