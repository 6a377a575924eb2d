include = "signoff/irb_lane_2way.limits.toml"
design = "designs/irb_lane_2way.json"

[vars]
flow = "build/2way/flow/irb_lane/results/asap7/irb_lane/base"
src = "build/2way/src"

[files]
synth = "$flow/1_2_yosys.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irb_lane_2way_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irb_lane_2way_shift.sdc"]

# port budgets of the partition, derived from the derivative's first routed top in doc/constraints.rst;
# the first entry that matches a port binds it, so single ports come before their class
[[timing.port]]
name = "hdr_valid"
modes = ["func"]
input_ns = [0.0, 0.595]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "hdr_ready"
modes = ["func"]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "hdr*"
modes = ["func"]
input_ns = [0.0, 0.720]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_ready"
modes = ["func"]
input_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_valid"
modes = ["func"]
output_ns = [0.0, 0.735]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc*"
modes = ["func"]
output_ns = [0.0, 0.775]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mreq_credit"
modes = ["func"]
input_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mreq*"
modes = ["func"]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mrsp_valid"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mrsp*"
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_wr_data*"
modes = ["func"]
input_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_wr_index*"
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_wr_way*"
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_wr_table*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_wr_valid"
modes = ["func"]
input_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_glean_trap"
modes = ["func"]
input_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_status_we"
modes = ["func"]
input_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_status_wdata*"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_status*"
modes = ["func"]
output_ns = [0.0, 0.585]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.050]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.440]
output_ns = [0.0, 3.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["$src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$src/rtl/models/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = ["hdr_data[0]", "hdr_data[1]", "hdr_data[2]", "hdr_data[3]", "hdr_data[4]", "hdr_data[5]", "hdr_data[6]", "hdr_data[7]", "hdr_data[8]", "hdr_data[9]", "hdr_data[10]", "hdr_data[11]", "hdr_data[12]", "hdr_data[13]", "hdr_data[14]", "hdr_data[15]", "hdr_data[16]", "hdr_data[17]", "hdr_data[18]", "hdr_data[19]", "hdr_data[20]", "hdr_data[21]", "hdr_data[22]", "hdr_data[23]", "hdr_data[24]", "hdr_data[25]", "hdr_data[26]", "hdr_data[27]", "hdr_data[28]", "hdr_data[29]", "hdr_data[30]", "hdr_data[31]", "hdr_data[32]", "hdr_data[33]", "hdr_data[34]", "hdr_data[35]", "hdr_data[36]", "hdr_data[37]", "hdr_data[38]"]
reason = "header bits 38 to 0 carry the FIB stage's fields for later stages, which this stage ignores (Interface, Header)"

[[allow]]
what = "unread_input"
names = ["mrsp_flags"]
reason = "the response returns the request's no-flood bit, and the lane takes its action from mrsp_action alone, whose trap code carries that bit on a miss"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the multi-hit flag over every combination of the ways that the package gives; it counts for coverage
# and mutants, not at a release
[[extra_bench]]
top = "irb_lane_ways_tb"
files = ["$src/model/irb_model_pkg.sv", "$src/tb/irb_bench_pkg.sv", "tb/irb_lane_ways_tb.sv"]
plusargs = ["+test=multi_hit_ways +seed=1"]

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
