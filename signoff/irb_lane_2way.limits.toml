kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x64 = 0.8
macro_mw.fakeram_256x128 = 1.2

[[goal]]
figure = "die_area_um2"
max = 12390
