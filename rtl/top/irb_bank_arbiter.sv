(* keep_hierarchy *)
module irb_bank_arbiter
  import irb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            head_valid,
  input  logic [LANES-1:0][2:0]       head_bank,
  input  logic                        write_valid,
  input  logic [2:0]                  write_bank,
  output logic [LANES-1:0]            lane_grant,
  output logic [BANKS-1:0][LANES-1:0] bank_grant,
  output logic [BANKS-1:0]            bank_requested,
  output logic [BANKS-1:0]            bank_write
);

  logic [BANKS-1:0][1:0]       first_lane;
  logic [BANKS-1:0][LANES-1:0] bank_request;

  // requests by bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = write_valid && (write_bank == 3'(bank));
      for (int lane = 0; lane < LANES; lane++) begin
        bank_request[bank][lane] = head_valid[lane] && (head_bank[lane] == 3'(bank));
      end
      bank_requested[bank] = |bank_request[bank];
    end
  end

  // round robin from first_lane, table write first
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic blocked;
        blocked = bank_write[bank];
        for (int other = 0; other < LANES; other++) begin
          if (other != lane && bank_request[bank][other] &&
              (2'(other - first_lane[bank]) < 2'(lane - first_lane[bank]))) begin
            blocked = 1'b1;
          end
        end
        bank_grant[bank][lane] = bank_request[bank][lane] && !blocked;
      end
    end
  end

  always_comb begin
    lane_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_grant = lane_grant | bank_grant[bank];
    end
  end

  // the lane after the winner comes first next time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (bank_grant[bank][lane]) begin
            first_lane[bank] <= 2'(lane + 1);
          end
        end
      end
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

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(bank_grant[bank]));
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      |bank_grant[bank] == (bank_requested[bank] && !bank_write[bank]));
  end
`endif

endmodule
