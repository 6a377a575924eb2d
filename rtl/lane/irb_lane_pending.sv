module irb_lane_pending
  import irb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   allocate,
  input  logic                   allocate_request,
  input  logic [DESC_BITS-1:0]   allocate_descriptor,
  input  logic [2:0]             allocate_events,
  output logic                   full_next,

  input  logic                   mrsp_valid,
  input  logic [1:0]             mrsp_action,
  input  logic [EGRESS_BITS-1:0] mrsp_egress,

  output logic                   head_ready,
  output logic [DESC_BITS-1:0]   head_descriptor,
  output logic [2:0]             head_events,
  input  logic                   head_pop
);

  localparam int ENTRIES = PENDING_ENTRIES;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  // action, ttl, checksum and egress are rewritten; the rest is fixed at allocation
  localparam int RESULT_BITS = 3 + 8 + 16 + 32;
  localparam int FIXED_BITS = 3 + 1 + 48 + 48 + 24;
  // A header without a request is marked done when its response would have
  // been, five edges after allocation, so every header takes the same time.
  localparam int TOKEN_STAGES = 5;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t advance(input pointer_t pointer);
    return (pointer == pointer_t'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  pointer_t                   write_pointer;
  pointer_t                   read_pointer;
  logic [COUNT_BITS-1:0]      count;
  logic [COUNT_BITS-1:0]      count_next;
  logic [ENTRIES-1:0]         done;
  logic [ENTRIES-1:0]         allocate_entry;
  logic [ENTRIES-1:0]         rewrite_entry;
  logic [ENTRIES-1:0]         token_entry;
  logic [ENTRIES-1:0]         pop_select;
  logic [ENTRIES-1:0]         pop_entry;
  logic [RESULT_BITS-1:0]     allocate_result;
  logic [FIXED_BITS-1:0]      allocate_fixed;
  logic [RESULT_BITS-1:0]     entry_result [ENTRIES];
  logic [FIXED_BITS-1:0]      entry_fixed [ENTRIES];
  logic [RESULT_BITS-1:0]     head_result;
  logic [FIXED_BITS-1:0]      head_fixed;

  // responses and their entries
  logic                       response_valid;
  logic                       response_clk;
  logic [1:0]                 response_action;
  logic [EGRESS_BITS-1:0]     response_egress;
  logic [ENTRIES-1:0]         response_select;
  pointer_t                   request_head;
  pointer_t                   request_entry [ENTRIES];
  pointer_t                   request_write;
  pointer_t                   request_read;

  // tokens for headers without a request
  logic [TOKEN_STAGES-1:0]    token_valid;
  pointer_t                   token_index [TOKEN_STAGES];

  // rewrite
  logic [RESULT_BITS-1:0]     rewrite_read;
  logic                       rewrite_ipv6;
  logic [7:0]                 rewrite_ttl;
  logic [15:0]                rewrite_csum;
  logic [11:0]                rewrite_bd;
  logic                       rewrite_decrement;
  logic [2:0]                 rewrite_action;
  logic [EGRESS_BITS-1:0]     rewrite_egress;
  logic [RESULT_BITS-1:0]     rewrite_result;

  // entry state kept for the assertions alone
  logic [ENTRIES-1:0]         busy;
  logic [ENTRIES-1:0]         sent;
  logic [COUNT_BITS-1:0]      outstanding;

  assign allocate_result = {allocate_descriptor[DESC_ACTION_LSB +: 3],
                            allocate_descriptor[DESC_TTL_LSB +: 8],
                            allocate_descriptor[DESC_CSUM_LSB +: 16],
                            allocate_descriptor[DESC_EGRESS_LSB +: 32]};
  assign allocate_fixed = {allocate_events,
                           allocate_descriptor[DESC_IPV6],
                           allocate_descriptor[DESC_DMAC_LSB +: 48],
                           allocate_descriptor[DESC_SMAC_LSB +: 48],
                           allocate_descriptor[DESC_L2VNI_LSB +: 24]};

  // buffer order
  assign count_next = count + COUNT_BITS'(allocate) - COUNT_BITS'(head_pop);
  assign full_next = !head_pop & ((count == COUNT_BITS'(ENTRIES)) | (allocate & (count == COUNT_BITS'(ENTRIES - 1))));

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (allocate) begin
        write_pointer <= advance(write_pointer);
      end
      if (head_pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
    end
  end

  // response register, edge 8
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= mrsp_valid;
    end
  end

  irb_clock_gate u_response_gate (
    .clk       (core_clk),
    .enable    (mrsp_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  // Responses return in request order, so the entries of the requests are
  // queued in that order, and the response register takes its entry, decoded,
  // with it.
  always_comb begin
    request_head = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      request_head = request_head | ({POINTER_BITS{request_read == pointer_t'(slot)}} & request_entry[slot]);
    end
  end

  always_ff @(posedge response_clk) begin
    response_action <= mrsp_action;
    response_egress <= mrsp_egress;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      response_select[entry] <= request_head == pointer_t'(entry);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      request_write <= '0;
      request_read <= '0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        request_entry[slot] <= '0;
      end
    end else begin
      if (allocate_request) begin
        request_entry[request_write] <= write_pointer;
        request_write <= advance(request_write);
      end
      if (mrsp_valid) begin
        request_read <= advance(request_read);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      token_valid <= '0;
      for (int stage = 0; stage < TOKEN_STAGES; stage++) begin
        token_index[stage] <= '0;
      end
    end else begin
      token_valid <= {token_valid[TOKEN_STAGES-2:0], allocate & !allocate_request};
      token_index[0] <= write_pointer;
      for (int stage = 1; stage < TOKEN_STAGES; stage++) begin
        token_index[stage] <= token_index[stage - 1];
      end
    end
  end

  // rewrite, edge 9
  always_comb begin
    rewrite_read = '0;
    rewrite_ipv6 = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rewrite_read = rewrite_read | ({RESULT_BITS{rewrite_entry[entry]}} & entry_result[entry]);
      rewrite_ipv6 = rewrite_ipv6 | (rewrite_entry[entry] & entry_fixed[entry][FIXED_BITS - 4]);
    end
  end
  assign rewrite_ttl = rewrite_read[48 +: 8];
  assign rewrite_csum = rewrite_read[32 +: 16];
  assign rewrite_bd = rewrite_read[16 +: 12];
  assign rewrite_decrement = response_action != RSP_TRAP;

  always_comb begin
    case (response_action)
      RSP_LOCAL: begin
        rewrite_action = ACTION_FORWARD_LOCAL;
        rewrite_egress = {4'b0, rewrite_bd, 8'b0, response_egress[7:0]};
      end
      RSP_REMOTE: begin
        rewrite_action = ACTION_FORWARD_REMOTE;
        rewrite_egress = response_egress;
      end
      RSP_FLOOD: begin
        rewrite_action = ACTION_FLOOD;
        rewrite_egress = {4'b0, rewrite_bd, 16'b0};
      end
      default: begin
        rewrite_action = ACTION_TRAP_MISS;
        rewrite_egress = '0;
      end
    endcase
  end

  assign rewrite_result[56 +: 3] = rewrite_action;
  assign rewrite_result[48 +: 8] = rewrite_decrement ? rewrite_ttl - 8'd1 : rewrite_ttl;
  assign rewrite_result[32 +: 16] = (rewrite_decrement & !rewrite_ipv6) ? csum_ttl_decrement(rewrite_csum) : rewrite_csum;
  assign rewrite_result[0 +: 32] = rewrite_egress;

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   fixed_clk;
    logic                   result_clk;
    logic [FIXED_BITS-1:0]  fixed;
    logic [RESULT_BITS-1:0] result;

    assign allocate_entry[entry] = allocate & (write_pointer == pointer_t'(entry));
    assign rewrite_entry[entry] = response_valid & response_select[entry];
    assign token_entry[entry] = token_valid[TOKEN_STAGES-1] & (token_index[TOKEN_STAGES-1] == pointer_t'(entry));
    assign pop_select[entry] = read_pointer == pointer_t'(entry);
    assign pop_entry[entry] = head_pop & pop_select[entry];

    irb_clock_gate u_fixed_gate (
      .clk       (core_clk),
      .enable    (allocate_entry[entry]),
      .scan_en   (scan_en),
      .gated_clk (fixed_clk)
    );

    irb_clock_gate u_result_gate (
      .clk       (core_clk),
      .enable    (allocate_entry[entry] | rewrite_entry[entry]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge fixed_clk) begin
      fixed <= allocate_fixed;
    end

    always_ff @(posedge result_clk) begin
      result <= rewrite_entry[entry] ? rewrite_result : allocate_result;
    end

    assign entry_fixed[entry] = fixed;
    assign entry_result[entry] = result;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      done <= '0;
    end else begin
      done <= (done & ~pop_entry) | rewrite_entry | token_entry;
    end
  end

  // head of the buffer, in header order
  always_comb begin
    head_ready = 1'b0;
    head_fixed = '0;
    head_result = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_ready = head_ready | (pop_select[entry] & done[entry]);
      head_fixed = head_fixed | ({FIXED_BITS{pop_select[entry]}} & entry_fixed[entry]);
      head_result = head_result | ({RESULT_BITS{pop_select[entry]}} & entry_result[entry]);
    end
  end
  assign head_events = head_fixed[FIXED_BITS-1 -: 3];
  assign head_descriptor = {head_result[56 +: 3],
                            head_fixed[24 +: 97],
                            head_result[32 +: 24],
                            head_fixed[0 +: 24],
                            head_result[0 +: 32]};

  // checks on completion
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy <= '0;
      sent <= '0;
      outstanding <= '0;
    end else begin
      busy <= (busy & ~pop_entry) | allocate_entry;
      sent <= (sent & ~pop_entry) | (allocate_request ? allocate_entry : '0);
      outstanding <= outstanding + COUNT_BITS'(allocate_request) - COUNT_BITS'(mrsp_valid);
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
      assert (!(allocate && count == COUNT_BITS'(ENTRIES)))
        else $error("pending buffer overflow");
      assert (!(head_pop && !head_ready))
        else $error("pending entry left before completion");
      assert (!(mrsp_valid && outstanding == '0))
        else $error("response without a request");
      assert ((allocate_entry & busy) == '0)
        else $error("pending entry allocated twice");
      assert ((rewrite_entry & token_entry) == '0)
        else $error("pending entry completed twice in one cycle");
      assert (((rewrite_entry | token_entry) & (done | ~busy)) == '0)
        else $error("pending entry completed twice or while free");
      assert ((rewrite_entry & ~sent) == '0)
        else $error("response taken by an entry without a request");
      assert ((token_entry & sent) == '0)
        else $error("token completed an entry with a request");
    end
  end
`endif

endmodule
