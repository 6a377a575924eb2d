module irb_lane_output
  import irb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 pending_ready,
  input  logic [DESC_BITS-1:0] pending_descriptor,
  input  logic [2:0]           pending_events,
  output logic                 pending_pop,

  output logic                 desc_valid,
  input  logic                 desc_ready,
  output logic [DESC_BITS-1:0] desc_data,

  input  logic                 cfg_status_we,
  input  logic [3:0]           cfg_status_wdata,
  output logic [3:0]           cfg_status
);

  logic                 spare_valid;
  logic                 send;
  logic                 head_enable;
  logic                 spare_enable;
  logic                 head_valid_next;
  logic                 spare_valid_next;
  logic                 head_clk;
  logic                 spare_clk;
  logic [DESC_BITS-1:0] advance_descriptor;
  logic [2:0]           advance_events;
  logic [2:0]           head_events;
  logic [DESC_BITS-1:0] spare_descriptor;
  logic [2:0]           spare_events;
  logic                 clear_valid;
  (* keep *)
  logic [3:0]           clear_bits;
  logic [2:0]           status;

  // Two-entry skid buffer. The head drives the port, and the spare takes the
  // entry that arrives while the head is held. The pending buffer moves an
  // entry only while the spare is empty, so desc_ready reaches no further.
  assign send = desc_valid & desc_ready;
  assign pending_pop = pending_ready & !spare_valid;
  assign head_valid_next = desc_valid ? (!desc_ready | spare_valid | pending_pop) : pending_pop;
  assign spare_valid_next = desc_valid & !desc_ready & (spare_valid | pending_pop);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      desc_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      desc_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // The gates open on registered state alone, in every cycle in which their
  // registers may load, and desc_ready only selects between new data and the
  // held value. A clock gate is clocked ahead of its registers, so an enable
  // taken from the port in its own cycle would miss setup.
  assign head_enable = desc_valid | pending_pop;
  assign spare_enable = desc_valid & pending_pop;

  // head
  assign advance_descriptor = spare_valid ? spare_descriptor : pending_descriptor;
  assign advance_events = spare_valid ? spare_events : pending_events;

  irb_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (desc_ready | !desc_valid) begin
      desc_data <= advance_descriptor;
      head_events <= advance_events;
    end
  end

  // The spare is empty whenever its gate opens, so it takes the offered entry
  // whether or not the head moves on, and spare_valid alone says if it counts.
  irb_clock_gate u_spare_gate (
    .clk       (core_clk),
    .enable    (spare_enable),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_descriptor <= pending_descriptor;
    spare_events <= pending_events;
  end

  // Status is set as the descriptor is taken, and a set wins over a clear in
  // the same cycle. Bit 3 is reserved, but its write data is registered with
  // the others so that the A1 multi-hit flag finds it on a flop.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= cfg_status_we;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_status_we) begin
      clear_bits <= cfg_status_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      status <= '0;
    end else begin
      status <= (status & ~({3{clear_valid}} & clear_bits[2:0])) | ({3{send}} & head_events);
    end
  end

  assign cfg_status = {1'b0, status};

`ifndef SYNTHESIS
  // checks start once a reset has been held for three edges, since control
  // registers power up unknown and the reset pipeline can start with a stray low
  logic       reset_seen;
  logic [1:0] reset_edges;

  initial begin
    reset_seen = 1'b0;
    reset_edges = 2'd0;
  end

  always @(posedge core_clk) begin
    if (reset_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (!reset_n && reset_edges == 2'd2) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_n && reset_seen) begin
      assert (!(spare_valid && !desc_valid))
        else $error("spare entry without a head");
      assert (head_enable || !((!desc_valid || desc_ready) && (spare_valid || pending_pop)))
        else $error("head loads behind a closed clock gate");
      assert (spare_enable || !(pending_pop && desc_valid && !desc_ready))
        else $error("spare loads behind a closed clock gate");
      assert (!(spare_enable && spare_valid))
        else $error("spare clocked while it holds an entry");
      assert (!((head_enable || spare_enable) && !desc_valid && !pending_ready))
        else $error("skid buffer clocked while idle");
    end
  end

  // held entries stay put
  assert property (@(posedge core_clk) disable iff (!reset_n || !reset_seen)
    desc_valid && !desc_ready |=> desc_valid && $stable(desc_data) && $stable(head_events));

  assert property (@(posedge core_clk) disable iff (!reset_n || !reset_seen)
    spare_valid |=> $stable(spare_descriptor) && $stable(spare_events));
`endif

endmodule
