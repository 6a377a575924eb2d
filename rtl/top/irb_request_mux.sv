module irb_request_mux
  import irb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [LANES-1:0]                  grant,
  input  logic                              requested,
  input  logic                              write_grant,
  input  logic [LANES-1:0][7:0]             head_index,
  input  logic [LANES-1:0][KEY_BITS-1:0]    head_key,
  input  logic [LANES-1:0]                  head_flags,
  input  logic [7:0]                        write_index,

  output logic                              sram_enable,
  output logic                              sram_write,
  output logic [7:0]                        sram_address,

  output logic                              key_valid,
  output logic [KEY_BITS-1:0]               key,
  output logic                              key_flags,
  output logic [1:0]                        key_lane
);

  logic                lookup_grant;
  logic                key_clk;
  logic [7:0]          lookup_index;
  logic [KEY_BITS-1:0] lookup_key;
  logic                lookup_flags;
  logic [1:0]          lookup_lane;

  // a lookup is granted whenever the bank is requested and not written, which
  // is known before the round robin has settled
  assign lookup_grant = requested && !write_grant;

  // one-hot selection of the granted head
  always_comb begin
    lookup_index = '0;
    lookup_key = '0;
    lookup_flags = 1'b0;
    lookup_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_index = lookup_index | (head_index[lane] & {8{grant[lane]}});
      lookup_key = lookup_key | (head_key[lane] & {KEY_BITS{grant[lane]}});
      lookup_flags = lookup_flags | (head_flags[lane] & grant[lane]);
      lookup_lane = lookup_lane | (2'(lane) & {2{grant[lane]}});
    end
  end

  // bank address, the table write first
  assign sram_enable = lookup_grant || write_grant;
  assign sram_write = write_grant;
  assign sram_address = write_grant ? write_index : lookup_index;

  // bank key register
  irb_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (lookup_grant),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= lookup_key;
    key_flags <= lookup_flags;
    key_lane <= lookup_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= lookup_grant;
    end
  end

endmodule
