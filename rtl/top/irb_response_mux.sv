module irb_response_mux
  import irb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              grant,
  input  logic [2:0]                        grant_bank,

  input  logic [BANKS-1:0]                  response_valid,
  input  logic [BANKS-1:0][1:0]             response_lane,
  input  logic [BANKS-1:0][1:0]             response_action,
  input  logic [BANKS-1:0][EGRESS_BITS-1:0] response_egress,
  input  logic [BANKS-1:0]                  response_flags,

  output logic                              mrsp_valid,
  output logic [1:0]                        mrsp_action,
  output logic [EGRESS_BITS-1:0]            mrsp_egress,
  output logic                              mrsp_flags
);

  logic             read_valid;
  logic [BANKS-1:0] read_select;
  logic             return_valid;
  logic [BANKS-1:0] return_select;

  // bank of the grant follows it to the response edge, one-hot so that the
  // multiplexer below is a single and-or level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_valid <= grant;
      return_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= BANKS'(1) << grant_bank;
    return_select <= read_select;
  end

  // sampled by the lane response register without a register here
  assign mrsp_valid = return_valid;

  always_comb begin
    mrsp_action = '0;
    mrsp_egress = '0;
    mrsp_flags = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      mrsp_action = mrsp_action | (response_action[bank] & {2{return_select[bank]}});
      mrsp_egress = mrsp_egress | (response_egress[bank] & {EGRESS_BITS{return_select[bank]}});
      mrsp_flags = mrsp_flags | (response_flags[bank] & return_select[bank]);
    end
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
    return_valid |-> $onehot(return_select));

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      return_valid && return_select[bank] |-> response_valid[bank] && response_lane[bank] == 2'(LANE));
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      response_valid[bank] && response_lane[bank] == 2'(LANE) |-> return_valid && return_select[bank]);
  end
`endif

endmodule
