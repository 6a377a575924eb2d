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

  logic                 push;
  logic                 write_slot;
  logic                 read_slot;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic [KEPT_BITS-1:0] slot_data [2];
  logic [KEPT_BITS-1:0] head_data;

  assign push = hdr_valid & hdr_ready;
  assign count_next = count + {1'b0, push} - {1'b0, head_pop};

  // two slots filled in turn straight from the port
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                 gated_clk;
    logic [KEPT_BITS-1:0] data;

    irb_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (push & (write_slot == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= hdr_data[HDR_BITS-1:HDR_CSUM_LSB];
    end

    assign slot_data[slot] = data;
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
  always_ff @(posedge core_clk) begin
    hdr_ready <= rst_n & (!reset_n | (count_next != 2'd2));
  end

  assign head_valid = count != 2'd0;
  assign head_data = slot_data[read_slot];
  assign head_ipv6 = head_data[HDR_IPV6 - HDR_CSUM_LSB];
  assign head_subnet = head_data[HDR_SUBNET_LSB - HDR_CSUM_LSB +: 8];
  assign head_dst = head_data[HDR_DST_LSB - HDR_CSUM_LSB +: 128];
  assign head_ttl = head_data[HDR_TTL_LSB - HDR_CSUM_LSB +: 8];
  assign head_csum = head_data[0 +: 16];

  always_ff @(posedge core_clk) begin
    if (reset_n) begin
      assert (!(push && count == 2'd2))
        else $error("input skid buffer overflow");
      assert (!(head_pop && count == 2'd0))
        else $error("input skid buffer popped while empty");
    end
  end

endmodule
