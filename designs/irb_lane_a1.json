{
  "top": "irb_lane",
  "files": [
    "build/a1/src/rtl/common/irb_pkg.sv",
    "build/a1/src/rtl/common/irb_clock_gate.sv",
    "build/a1/src/rtl/common/irb_sram_256x64.sv",
    "build/a1/src/rtl/common/irb_sram_256x128.sv",
    "build/a1/src/rtl/lane/irb_lane_input.sv",
    "build/a1/src/rtl/lane/irb_lane_lookup.sv",
    "build/a1/src/rtl/lane/irb_lane_way_compare.sv",
    "build/a1/src/rtl/lane/irb_lane_request.sv",
    "build/a1/src/rtl/lane/irb_lane_pending.sv",
    "build/a1/src/rtl/lane/irb_lane_output.sv",
    "build/a1/src/rtl/lane/irb_lane_table_write.sv",
    "build/a1/src/rtl/lane/irb_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "irb_lane_tb",
    "files": [
      "build/a1/src/model/irb_model_pkg.sv",
      "build/a1/src/tb/irb_bench_pkg.sv",
      "build/a1/src/tb/irb_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=requests", "+test=workload", "+test=latency", "+test=reset_core", "+test=backpressure", "+test=table_writes", "+test=status", "+test=adjacency_load", "+test=actions", "+test=credits", "+test=multi_hit"]
  },
  "spec": "doc/specification.rst",
  "model": "build/a1/src/model/irb_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/irb_lane/config.mk", "sdc": ["constraints/irb_lane_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
