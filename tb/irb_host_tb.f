rtl/models/fakeram_256x64.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram7_256x256.sv
rtl/common/irb_pkg.sv
rtl/common/irb_clock_gate.sv
rtl/common/irb_sram_256x64.sv
rtl/common/irb_sram_256x128.sv
rtl/common/irb_sram_256x256.sv
rtl/common/irb_sync.sv
rtl/lane/irb_lane_input.sv
rtl/lane/irb_lane_lookup.sv
rtl/lane/irb_lane_way_compare.sv
rtl/lane/irb_lane_request.sv
rtl/lane/irb_lane_pending.sv
rtl/lane/irb_lane_output.sv
rtl/lane/irb_lane_table_write.sv
rtl/lane/irb_lane.sv
rtl/top/irb_reset.sv
rtl/top/irb_axi_slave.sv
rtl/top/irb_host_config.sv
rtl/top/irb_request_queue.sv
rtl/top/irb_bank_arbiter.sv
rtl/top/irb_request_mux.sv
rtl/top/irb_bank_compare.sv
rtl/top/irb_mac_bank.sv
rtl/top/irb_response_mux.sv
rtl/top/irb_host.sv
model/irb_model_pkg.sv
tb/irb_bench_pkg.sv
tb/irb_host_tb.sv
