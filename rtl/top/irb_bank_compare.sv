module irb_bank_compare
  import irb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   key_valid,
  input  logic [KEY_BITS-1:0]    key,
  input  logic                   key_flags,
  input  logic [1:0]             key_lane,
  input  logic [TABLE_BITS-1:0]  bucket,

  output logic                   response_valid,
  output logic [1:0]             response_lane,
  output logic [1:0]             response_action,
  output logic [EGRESS_BITS-1:0] response_egress,
  output logic                   response_flags
);

  localparam int ENTRY_BITS = TABLE_BITS / 2;

  logic [ENTRY_BITS-1:0]  entry0;
  logic [ENTRY_BITS-1:0]  entry1;
  logic                   hit0;
  logic                   hit1;
  logic                   remote;
  logic [1:0]             action;
  logic [EGRESS_BITS-1:0] egress;
  logic                   response_clk;

  assign entry0 = bucket[ENTRY_BITS-1:0];
  assign entry1 = bucket[TABLE_BITS-1:ENTRY_BITS];

  // key is {l2vni, mac}, stored in the same order
  assign hit0 = entry0[MAC_VALID] && (entry0[MAC_L2VNI_LSB+23:MAC_MAC_LSB] == key);
  assign hit1 = entry1[MAC_VALID] && (entry1[MAC_L2VNI_LSB+23:MAC_MAC_LSB] == key);

  // entry 0 wins
  assign remote = hit0 ? entry0[MAC_REMOTE] : entry1[MAC_REMOTE];
  assign egress = hit0 ? entry0[MAC_EGRESS_LSB +: EGRESS_BITS] :
                  hit1 ? entry1[MAC_EGRESS_LSB +: EGRESS_BITS] : '0;

  // a miss floods whatever key_flags says; the flag is still carried to the response
  assign action = (hit0 || hit1) ? (remote ? RSP_REMOTE : RSP_LOCAL) : RSP_FLOOD;

  // response register
  irb_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (key_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_lane <= key_lane;
    response_action <= action;
    response_egress <= egress;
    response_flags <= key_flags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= key_valid;
    end
  end

endmodule
