{
  "top": "irb_lane",
  "files": [
    "rtl/common/irb_pkg.sv",
    "rtl/common/irb_clock_gate.sv",
    "rtl/common/irb_sram_256x64.sv",
    "rtl/common/irb_sram_256x128.sv",
    "rtl/lane/irb_lane_input.sv",
    "rtl/lane/irb_lane_lookup.sv",
    "rtl/lane/irb_lane_way_compare.sv",
    "rtl/lane/irb_lane_request.sv",
    "rtl/lane/irb_lane_pending.sv",
    "rtl/lane/irb_lane_output.sv",
    "rtl/lane/irb_lane_table_write.sv",
    "rtl/lane/irb_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "irb_lane_tb",
    "files": [
      "model/irb_model_pkg.sv",
      "tb/irb_bench_pkg.sv",
      "tb/irb_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=requests", "+test=workload", "+test=latency", "+test=reset_core", "+test=backpressure", "+test=table_writes", "+test=status", "+test=adjacency_load", "+test=actions", "+test=credits"]
  },
  "spec": "doc/specification.rst",
  "model": "model/irb_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/irb_lane_1200/config.mk", "sdc": ["constraints/irb_lane_1200_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
