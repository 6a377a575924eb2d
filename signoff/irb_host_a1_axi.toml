include = "signoff/irb_host.limits.toml"
design = "designs/irb_host_a1_axi.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[vars]
base = "build/a1/flow/irb_host/results/asap7/irb_host/base"
flow = "build/axi/a1/flow/irb_host/results/asap7/irb_host/base"
lane = "build/a1/flow/irb_lane/results/asap7/irb_lane/base"
src = "build/axi/a1/src"

[files]
synth = "$flow/1_2_yosys.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irb_host_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irb_host_shift.sdc"]

# test, clock and reset pins in func; the other port budgets are the specification's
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
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_reset.lane_rst_n"]
modes = ["func"]
reason = "the test-mode bypass of the core reset synchronizer; test_mode is 0 in func, so the pin reaches this register only through the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer of plain flops on its own clock"

[[macro]]
name = "irb_lane"
report = "build/signoff/irb_lane_a1/report.json"
lef = "$lane/irb_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/irb_lane_slow.lib", typical = "$lane/irb_lane_typical.lib", fast = "$lane/irb_lane_fast.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["$src/rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$src/rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the fix is metal-only on the routed A1 top: every cell, its place and the clock tree stay, and the
# base layers, pins and outline with them
[frozen]
start = "$base/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the AXI reset fix rewires two spare gates from M1 up and adds, moves or resizes no instance"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
