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
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "irb_host_tb",
    "files": [
      "rtl/common/irb_sync.sv",
      "rtl/common/irb_sram_256x256.sv",
      "rtl/top/irb_reset.sv",
      "rtl/top/irb_axi_slave.sv",
      "rtl/top/irb_host_config.sv",
      "rtl/top/irb_request_queue.sv",
      "rtl/top/irb_bank_arbiter.sv",
      "rtl/top/irb_request_mux.sv",
      "rtl/top/irb_bank_compare.sv",
      "rtl/top/irb_mac_bank.sv",
      "rtl/top/irb_response_mux.sv",
      "rtl/top/irb_host.sv",
      "model/irb_model_pkg.sv",
      "tb/irb_bench_pkg.sv",
      "tb/irb_host_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=latency", "+test=reset_core", "+test=reset_axi", "+test=axi_regs", "+test=table_writes", "+test=backpressure", "+test=adjacency_load", "+test=actions", "+test=bank_conflict"]
  },
  "spec": "doc/specification.rst",
  "model": "model/irb_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/irb_lane/config.mk", "sdc": ["constraints/irb_lane_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
