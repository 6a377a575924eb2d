module irb_reset (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,

  output logic core_ready,
  output logic lane_rst_n,
  output logic top_rst_n,
  output logic axi_synced_n
);

  logic core_sync_out;
  logic core_synced_n;
  logic axi_sync_out;

  // core domain
  irb_sync u_core_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_sync_out)
  );

  assign core_synced_n = test_mode ? core_rst_n : core_sync_out;

  // the axi side takes the core reset from the synchronizer itself, ahead of the
  // pipeline, so that its readies drop before the core registers enter reset and
  // no path from the raw pin reaches them
  assign core_ready = core_sync_out;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= core_synced_n;
    top_rst_n <= lane_rst_n;
  end

  // axi domain
  irb_sync u_axi_sync (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (axi_sync_out)
  );

  assign axi_synced_n = test_mode ? axi_rst_n : axi_sync_out;

endmodule
