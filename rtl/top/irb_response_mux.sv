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

  logic       read_valid;
  logic [2:0] read_bank;
  logic       return_valid;
  logic [2:0] return_bank;

  // bank id follows the grant to the response edge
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
    read_bank <= grant_bank;
    return_bank <= read_bank;
  end

  // sampled by the lane response register without a register here
  assign mrsp_valid = return_valid;
  assign mrsp_action = response_action[return_bank];
  assign mrsp_egress = response_egress[return_bank];
  assign mrsp_flags = response_flags[return_bank];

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
    return_valid |-> response_valid[return_bank] && response_lane[return_bank] == 2'(LANE));

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      response_valid[bank] && response_lane[bank] == 2'(LANE) |->
        return_valid && return_bank == 3'(bank));
  end
`endif

endmodule
