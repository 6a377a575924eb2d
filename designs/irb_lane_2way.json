{
  "top": "irb_lane",
  "files": [
    "build/2way/src/rtl/common/irb_pkg.sv",
    "build/2way/src/rtl/common/irb_clock_gate.sv",
    "build/2way/src/rtl/common/irb_sram_256x64.sv",
    "build/2way/src/rtl/common/irb_sram_256x128.sv",
    "build/2way/src/rtl/lane/irb_lane_input.sv",
    "build/2way/src/rtl/lane/irb_lane_lookup.sv",
    "build/2way/src/rtl/lane/irb_lane_way_compare.sv",
    "build/2way/src/rtl/lane/irb_lane_request.sv",
    "build/2way/src/rtl/lane/irb_lane_pending.sv",
    "build/2way/src/rtl/lane/irb_lane_output.sv",
    "build/2way/src/rtl/lane/irb_lane_table_write.sv",
    "build/2way/src/rtl/lane/irb_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "irb_lane_tb",
    "files": [
      "build/2way/src/model/irb_model_pkg.sv",
      "build/2way/src/tb/irb_bench_pkg.sv",
      "build/2way/src/tb/irb_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=requests", "+test=workload", "+test=latency", "+test=reset_core", "+test=backpressure", "+test=table_writes", "+test=status", "+test=adjacency_load", "+test=actions", "+test=credits", "+test=multi_hit"]
  },
  "spec": "doc/specification.rst",
  "model": "build/2way/src/model/irb_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/irb_lane_2way/config.mk", "sdc": ["constraints/irb_lane_2way_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
