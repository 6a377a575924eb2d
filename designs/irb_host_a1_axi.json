{
  "top": "irb_host",
  "files": [
    "build/axi/a1/src/rtl/common/irb_pkg.sv",
    "build/axi/a1/src/rtl/common/irb_clock_gate.sv",
    "build/axi/a1/src/rtl/common/irb_sram_256x64.sv",
    "build/axi/a1/src/rtl/common/irb_sram_256x128.sv",
    "build/axi/a1/src/rtl/common/irb_sram_256x256.sv",
    "build/axi/a1/src/rtl/common/irb_sync.sv",
    "build/axi/a1/src/rtl/lane/irb_lane_input.sv",
    "build/axi/a1/src/rtl/lane/irb_lane_lookup.sv",
    "build/axi/a1/src/rtl/lane/irb_lane_way_compare.sv",
    "build/axi/a1/src/rtl/lane/irb_lane_request.sv",
    "build/axi/a1/src/rtl/lane/irb_lane_pending.sv",
    "build/axi/a1/src/rtl/lane/irb_lane_output.sv",
    "build/axi/a1/src/rtl/lane/irb_lane_table_write.sv",
    "build/axi/a1/src/rtl/lane/irb_lane.sv",
    "build/axi/a1/src/rtl/top/irb_reset.sv",
    "build/axi/a1/src/rtl/top/irb_axi_slave.sv",
    "build/axi/a1/src/rtl/top/irb_host_config.sv",
    "build/axi/a1/src/rtl/top/irb_request_queue.sv",
    "build/axi/a1/src/rtl/top/irb_bank_arbiter.sv",
    "build/axi/a1/src/rtl/top/irb_request_mux.sv",
    "build/axi/a1/src/rtl/top/irb_bank_compare.sv",
    "build/axi/a1/src/rtl/top/irb_mac_bank.sv",
    "build/axi/a1/src/rtl/top/irb_response_mux.sv",
    "build/axi/a1/src/rtl/top/irb_host.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "axi_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "irb_host_tb",
    "files": [
      "build/axi/a1/src/model/irb_model_pkg.sv",
      "build/axi/a1/src/tb/irb_bench_pkg.sv",
      "build/axi/a1/src/tb/irb_host_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=reset_core", "+test=reset_axi", "+test=axi_regs", "+test=table_writes", "+test=backpressure", "+test=adjacency_load", "+test=actions", "+test=bank_conflict", "+test=trap_miss", "+test=multi_hit"]
  },
  "spec": "doc/specification.rst",
  "model": "build/axi/a1/src/model/irb_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "irb_lane"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/irb_host/config.mk", "sdc": ["constraints/irb_host_func.sdc"]},
  "goal": {"figure": "bench_headers_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
