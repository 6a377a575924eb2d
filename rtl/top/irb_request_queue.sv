module irb_request_queue
  import irb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  mreq_valid,
  input  logic [2:0]            mreq_bank,
  input  logic [7:0]            mreq_index,
  input  logic [KEY_BITS-1:0]   mreq_key,
  input  logic                  mreq_flags,
  output logic                  mreq_credit,

  output logic                  head_valid,
  output logic [2:0]            head_bank,
  output logic [7:0]            head_index,
  output logic [KEY_BITS-1:0]   head_key,
  output logic                  head_flags,

  input  logic [LANES-1:0]      all_head_valid,
  input  logic [LANES-1:0][2:0] all_head_bank,
  input  logic                  write_valid,
  input  logic [2:0]            write_bank,
  output logic                  pop
);

  localparam int WORD_BITS = 3 + 8 + KEY_BITS + 1;

  logic [CREDITS-1:0]                write_select;
  logic [CREDITS-1:0]                read_select;
  logic [CREDITS-1:0]                following_select;
  logic [2:0]                        entry_count;
  logic [CREDITS-1:0][WORD_BITS-1:0] entry_word;
  logic [WORD_BITS-1:0]              request_word;
  logic [WORD_BITS-1:0]              head_word;
  logic [WORD_BITS-1:0]              following_word;
  logic [2:0]                        refill_bank;
  logic [LANES-1:0]                  lane_grant;
  logic [BANKS-1:0][LANES-1:0]       bank_grant;
  logic [BANKS-1:0]                  bank_write;

  assign request_word = {mreq_bank, mreq_index, mreq_key, mreq_flags};

  // entries, each clocked only when written
  for (genvar entry = 0; entry < CREDITS; entry++) begin : gen_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    irb_clock_gate u_gate (
      .clk       (clk),
      .enable    (mreq_valid && write_select[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= request_word;
    end

    assign entry_word[entry] = word;
  end

  // head and the entry behind it, by one-hot pointers
  assign following_select = {read_select[CREDITS-2:0], read_select[CREDITS-1]};

  always_comb begin
    head_word = '0;
    following_word = '0;
    for (int entry = 0; entry < CREDITS; entry++) begin
      head_word = head_word | (entry_word[entry] & {WORD_BITS{read_select[entry]}});
      following_word = following_word | (entry_word[entry] & {WORD_BITS{following_select[entry]}});
    end
  end

  assign head_index = head_word[KEY_BITS+1 +: 8];
  assign head_key = head_word[1 +: KEY_BITS];
  assign head_flags = head_word[0];

  // local copy of the bank arbitration
  irb_bank_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (all_head_valid),
    .head_bank      (all_head_bank),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .lane_grant     (lane_grant),
    .bank_grant     (bank_grant),
    .bank_requested (),
    .bank_write     (bank_write)
  );

  assign pop = lane_grant[LANE];

  // the broadcast head valid and bank come straight from registers, so that
  // the queue read multiplexer stays off the arbitration path
  assign refill_bank = (entry_count > 3'd1) ? following_word[WORD_BITS-1 -: 3] : mreq_bank;

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_bank <= refill_bank;
    end
  end

  // pointers and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= CREDITS'(1);
      read_select <= CREDITS'(1);
      entry_count <= '0;
      head_valid <= 1'b0;
      mreq_credit <= 1'b0;
    end else begin
      if (mreq_valid) begin
        write_select <= {write_select[CREDITS-2:0], write_select[CREDITS-1]};
      end
      if (pop) begin
        read_select <= following_select;
      end
      if (mreq_valid && !pop) begin
        entry_count <= entry_count + 3'd1;
      end else if (pop && !mreq_valid) begin
        entry_count <= entry_count - 3'd1;
      end
      head_valid <= mreq_valid || (entry_count > 3'd1) || (head_valid && !pop);
      mreq_credit <= pop;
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

  // credits the lane holds, as seen at its pins
  logic [3:0] shadow_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_credits <= 4'(CREDITS);
    end else begin
      shadow_credits <= shadow_credits - 4'(mreq_valid) + 4'(mreq_credit);
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    shadow_credits <= 4'(CREDITS) && entry_count <= 3'(CREDITS));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    shadow_credits + 4'(entry_count) + 4'(mreq_credit) == 4'(CREDITS));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    mreq_valid |-> shadow_credits != 4'd0 && entry_count != 3'(CREDITS));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    mreq_valid |-> {mreq_index, mreq_bank} == mac_hash(mreq_key));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    head_valid == (entry_count != 3'd0) && (!head_valid || head_bank == head_word[WORD_BITS-1 -: 3]));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot(read_select) && $onehot(write_select));
`endif

endmodule
