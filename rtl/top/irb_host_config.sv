module irb_host_config
  import irb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  request,
  input  logic [11:0]           request_address,
  input  logic [31:0]           request_data,
  input  logic [TABLE_BITS-1:0] stage,
  output logic                  acknowledge,

  output logic                  cfg_glean_trap,
  output logic                  cfg_wr_valid,
  output logic [1:0]            cfg_wr_table,
  output logic [1:0]            cfg_wr_way,
  output logic [7:0]            cfg_wr_index,
  output logic [TABLE_BITS-1:0] cfg_wr_data,
  output logic [LANES-1:0]      cfg_status_we,
  output logic [3:0]            cfg_status_wdata,

  output logic                  mac_write_valid,
  output logic [2:0]            mac_write_bank
);

  // a lane completes a table write or a status clear two edges after it is
  // presented; the acknowledge waits four, so a later read sees the result
  localparam int SETTLE_CYCLES = 4;

  logic       start;
  logic       busy;
  logic [2:0] settle_count;
  logic       config_hit;
  logic       commit_hit;
  logic       status_hit;
  logic       mac_commit;
  logic       payload_clk;

  assign config_hit = (request_address == ADDR_CONFIG);
  assign commit_hit = (request_address == ADDR_COMMIT);
  assign status_hit = !config_hit && !commit_hit;
  assign mac_commit = (request_data[1:0] == TABLE_MAC_VRF);

  // act once on a new request, acknowledge once it has settled at every lane
  assign start = request && !acknowledge && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      settle_count <= '0;
      acknowledge <= 1'b0;
      cfg_glean_trap <= 1'b1;
      cfg_wr_valid <= 1'b0;
      mac_write_valid <= 1'b0;
      cfg_status_we <= '0;
    end else begin
      cfg_wr_valid <= start && commit_hit && !mac_commit;
      mac_write_valid <= start && commit_hit && mac_commit;
      for (int lane = 0; lane < LANES; lane++) begin
        cfg_status_we[lane] <= start && status_hit && (request_address[3:2] == 2'(lane));
      end
      if (start && config_hit) begin
        cfg_glean_trap <= request_data[0];
      end

      if (start) begin
        busy <= 1'b1;
        settle_count <= 3'(SETTLE_CYCLES - 1);
      end else if (busy) begin
        if (settle_count == 3'd0) begin
          busy <= 1'b0;
          acknowledge <= 1'b1;
        end else begin
          settle_count <= settle_count - 3'd1;
        end
      end

      if (acknowledge && !request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // write payload, from the staging buffer and the COMMIT fields
  irb_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    cfg_wr_data <= stage;
    cfg_wr_table <= request_data[1:0];
    cfg_wr_way <= request_data[5:4];
    cfg_wr_index <= request_data[15:8];
    mac_write_bank <= request_data[6:4];
    cfg_status_wdata <= request_data[3:0];
  end

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since control registers power up unknown
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (cfg_wr_valid || mac_write_valid) |->
      !$past(cfg_wr_valid || mac_write_valid, 1) &&
      !$past(cfg_wr_valid || mac_write_valid, 2) &&
      !$past(cfg_wr_valid || mac_write_valid, 3));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot0({cfg_wr_valid, mac_write_valid, |cfg_status_we}));
`endif

endmodule
