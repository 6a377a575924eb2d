rtl/models/fakeram_256x64.sv
rtl/models/fakeram_256x128.sv
rtl/common/irb_pkg.sv
rtl/common/irb_clock_gate.sv
rtl/common/irb_sram_256x64.sv
rtl/common/irb_sram_256x128.sv
rtl/lane/irb_lane_input.sv
rtl/lane/irb_lane_lookup.sv
rtl/lane/irb_lane_way_compare.sv
rtl/lane/irb_lane_request.sv
rtl/lane/irb_lane_pending.sv
rtl/lane/irb_lane_output.sv
rtl/lane/irb_lane_table_write.sv
rtl/lane/irb_lane.sv
model/irb_model_pkg.sv
tb/irb_bench_pkg.sv
tb/irb_lane_tb.sv
