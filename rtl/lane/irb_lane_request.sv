module irb_lane_request
  import irb_pkg::*;
#(
  parameter int WAYS = ADJ_WAYS
) (
  input  logic                   core_clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   cfg_glean_trap,

  input  logic                   result_take,
  input  logic                   result_ipv6,
  input  logic [7:0]             result_ttl,
  input  logic [15:0]            result_csum,
  input  logic                   result_subnet_valid,
  input  logic [23:0]            result_l2vni,
  input  logic [11:0]            result_bd,
  input  logic [47:0]            result_gw_mac,
  input  logic [WAYS-1:0]        result_hit,
  input  logic [47:0]            result_mac,
  input  logic                   result_no_flood,

  input  logic                   pending_full_next,
  output logic                   stall,

  output logic                   mreq_valid,
  output logic [2:0]             mreq_bank,
  output logic [7:0]             mreq_index,
  output logic [KEY_BITS-1:0]    mreq_key,
  output logic                   mreq_flags,
  input  logic                   mreq_credit,

  output logic                   allocate_request,
  output logic [DESC_BITS-1:0]   allocate_descriptor,
  output logic [2:0]             allocate_events
);

  logic                  glean_trap;
  logic                  any_hit;
  logic                  ttl_live;
  logic                  send;
  logic [2:0]            action;
  logic [KEY_BITS-1:0]   key;
  logic [10:0]           key_hash;
  logic                  request_clk;
  logic [2:0]            credits;
  logic                  credit_returned;
  logic [2:0]            credits_next;
  logic [3:0]            credits_held;
  logic                  credits_out_next;

  always_ff @(posedge core_clk) begin
    glean_trap <= cfg_glean_trap;
  end

  // action decided before the mac-vrf lookup
  assign any_hit = |result_hit;
  assign ttl_live = |result_ttl[7:1];
  assign send = result_subnet_valid & ttl_live & any_hit;

  always_comb begin
    if (!result_subnet_valid) begin
      action = ACTION_DROP;
    end else if (!ttl_live) begin
      action = ACTION_TRAP_TTL;
    end else if (!any_hit) begin
      action = glean_trap ? ACTION_TRAP_GLEAN : ACTION_DROP;
    end else begin
      action = ACTION_FLOOD;
    end
  end

  // Without a request the descriptor is final here. With one, the rewrite
  // replaces action, ttl, checksum and egress, and finds the bridge domain in
  // the flood form of egress.
  assign allocate_request = result_take & send;
  assign allocate_descriptor[DESC_ACTION_LSB +: 3] = action;
  assign allocate_descriptor[DESC_IPV6] = result_ipv6;
  assign allocate_descriptor[DESC_DMAC_LSB +: 48] = any_hit ? result_mac : 48'b0;
  assign allocate_descriptor[DESC_SMAC_LSB +: 48] = result_subnet_valid ? result_gw_mac : 48'b0;
  assign allocate_descriptor[DESC_TTL_LSB +: 8] = result_ttl;
  assign allocate_descriptor[DESC_CSUM_LSB +: 16] = result_csum;
  assign allocate_descriptor[DESC_L2VNI_LSB +: 24] = result_subnet_valid ? result_l2vni : 24'b0;
  assign allocate_descriptor[DESC_EGRESS_LSB +: 32] = send ? {4'b0, result_bd, 16'b0} : 32'b0;

  // status events in the order of the status bits
  assign allocate_events[0] = result_subnet_valid & !ttl_live;
  assign allocate_events[1] = result_subnet_valid & ttl_live & !any_hit;
  assign allocate_events[2] = !result_subnet_valid;

  // request register
  assign key = {result_l2vni, result_mac};
  assign key_hash = mac_hash(key);

  irb_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (allocate_request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mreq_bank <= key_hash[2:0];
    mreq_index <= key_hash[10:3];
    mreq_key <= key;
    mreq_flags <= result_no_flood;
  end

  // A returned credit is registered once and counted at the next edge. The
  // stall looks at the credit on the port as well, so that the credit can be
  // spent at that next edge and the loop stays four cycles long.
  assign credits_next = credits + {2'b0, credit_returned} - {2'b0, allocate_request};
  assign credits_held = {1'b0, credits} + {3'b0, credit_returned};
  assign credits_out_next = (credits_held == 4'd0) | ((credits_held == 4'd1) & allocate_request);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      mreq_valid <= 1'b0;
      credits <= 3'(CREDITS);
      credit_returned <= 1'b0;
      stall <= 1'b0;
    end else begin
      mreq_valid <= allocate_request;
      credits <= credits_next;
      credit_returned <= mreq_credit;
      stall <= (credits_out_next & !mreq_credit) | pending_full_next;
    end
  end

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
      assert (credits_held <= 4'(CREDITS))
        else $error("more than %0d credits", CREDITS);
      assert (!(allocate_request && credits == 3'd0 && !credit_returned))
        else $error("request sent without a credit");
    end
  end
`endif

endmodule
