module irb_lane_input
  import irb_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                hdr_valid,
  output logic                hdr_ready,
  input  logic [HDR_BITS-1:0] hdr_data,

  output logic                head_valid,
  output logic                head_ipv6,
  output logic [7:0]          head_subnet,
  output logic [127:0]        head_dst,
  output logic [7:0]          head_ttl,
  output logic [15:0]         head_csum,
  input  logic                head_pop
);

  // bits below the checksum belong to later stages and are not kept
  localparam int KEPT_BITS = HDR_BITS - HDR_CSUM_LSB;
  // Each slot is clocked through gates of at most 27 flops, which the clock
  // tree places close to its leaves. A gate's clock pin then leads the mean
  // register arrival by little, and hdr_valid on its enable keeps its setup.
  localparam int GROUP_BITS = 27;
  localparam int GROUPS = (KEPT_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic                 push;
  logic                 write_slot;
  logic                 write_slot_next;
  logic                 read_slot;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 ready_next;
  logic [1:0]           slot_closed;
  logic [KEPT_BITS-1:0] slot_data [2];
  logic [KEPT_BITS-1:0] head_data;

  assign push = hdr_valid & hdr_ready;
  assign count_next = count + {1'b0, push} - {1'b0, head_pop};
  assign write_slot_next = reset_n & (write_slot ^ push);

  // two slots filled in turn straight from the port
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int LSB = group * GROUP_BITS;
      localparam int WIDTH = (KEPT_BITS - LSB < GROUP_BITS) ? KEPT_BITS - LSB : GROUP_BITS;

      logic             gated_clk;
      logic [WIDTH-1:0] data;

      irb_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (hdr_valid & !slot_closed[slot]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= hdr_data[HDR_CSUM_LSB + LSB +: WIDTH];
      end

      assign slot_data[slot][LSB +: WIDTH] = data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ head_pop;
      count <= count_next;
    end
  end

  // Ready is cleared straight from the reset input, one edge before the control
  // registers are reset, so that no header is taken by logic entering reset.
  // A slot must be free for the header that can arrive while ready falls.
  // Each slot's gates take ready and the slot choice from a register of their
  // own. It holds the complement because the flops have only an inverted
  // output, which then meets hdr_valid in one AND gate before every enable.
  assign ready_next = rst_n & (!reset_n | (count_next != 2'd2));

  always_ff @(posedge core_clk) begin
    hdr_ready <= ready_next;
    slot_closed <= ~{ready_next & write_slot_next, ready_next & !write_slot_next};
  end

  assign head_valid = count != 2'd0;
  assign head_data = slot_data[read_slot];
  assign head_ipv6 = head_data[HDR_IPV6 - HDR_CSUM_LSB];
  assign head_subnet = head_data[HDR_SUBNET_LSB - HDR_CSUM_LSB +: 8];
  assign head_dst = head_data[HDR_DST_LSB - HDR_CSUM_LSB +: 128];
  assign head_ttl = head_data[HDR_TTL_LSB - HDR_CSUM_LSB +: 8];
  assign head_csum = head_data[0 +: 16];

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
      assert (!(push && count == 2'd2))
        else $error("input skid buffer overflow");
      assert (!(head_pop && count == 2'd0))
        else $error("input skid buffer popped while empty");
      assert (slot_closed == ~{hdr_ready & write_slot, hdr_ready & !write_slot})
        else $error("slot gates disagree with hdr_ready");
    end
  end
`endif

endmodule
