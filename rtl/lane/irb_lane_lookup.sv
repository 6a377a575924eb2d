module irb_lane_lookup
  import irb_pkg::*;
#(
  parameter int WAYS = ADJ_WAYS
) (
  input  logic                   core_clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   stall,

  input  logic                   head_valid,
  input  logic                   head_ipv6,
  input  logic [7:0]             head_subnet,
  input  logic [127:0]           head_dst,
  input  logic [7:0]             head_ttl,
  input  logic [15:0]            head_csum,
  output logic                   head_pop,

  input  logic                   subnet_write,
  input  logic [127:0]           subnet_data,
  input  logic                   adjacency_write,
  input  logic [WAYS-1:0]        way_write,
  input  logic [WAYS-1:0][127:0] way_data,
  input  logic [7:0]             write_index,

  output logic                   result_take,
  output logic                   result_ipv6,
  output logic [7:0]             result_ttl,
  output logic [15:0]            result_csum,
  output logic                   result_subnet_valid,
  output logic [23:0]            result_l2vni,
  output logic [11:0]            result_bd,
  output logic [47:0]            result_gw_mac,
  output logic [WAYS-1:0]        result_hit,
  output logic [47:0]            result_mac,
  output logic                   result_no_flood
);

  // stage valids and read freshness
  logic                  hash_valid;
  logic                  entry_valid;
  logic                  result_valid;
  logic                  subnet_fresh;
  logic                  adjacency_fresh;
  logic                  hash_take;
  logic                  entry_take;
  logic                  entry_free;
  logic                  hash_free;

  // hash stage, edge 1
  logic                  hash_clk;
  logic                  hash_ipv6;
  logic [7:0]            hash_subnet;
  logic [127:0]          hash_dst;
  logic [7:0]            hash_ttl;
  logic [15:0]           hash_csum;
  logic [WAYS-1:0][7:0]  hash_way;
  logic [WAYS-1:0][7:0]  head_way;

  // entry stage, edge 2
  logic                  entry_clk;
  logic                  entry_ipv6;
  logic [7:0]            entry_subnet;
  logic [63:0]           entry_even_target;
  logic [63:0]           entry_odd_target;
  logic [7:0]            entry_ttl;
  logic [15:0]           entry_csum;
  logic [WAYS-1:0][7:0]  entry_way;
  logic                  entry_subnet_valid;
  logic [23:0]           entry_l2vni;
  logic [11:0]           entry_bd;
  logic [47:0]           entry_gw_mac;

  // result stage, edge 3
  logic                  result_clk;
  logic [WAYS-1:0]       compare_hit;
  logic [47:0]           compare_mac;
  logic                  compare_no_flood;

  // srams
  logic                  subnet_enable;
  logic [7:0]            subnet_address;
  logic [127:0]          subnet_word;
  logic [WAYS-1:0]       way_enable;
  logic [WAYS-1:0][7:0]  way_address;
  logic [WAYS-1:0][127:0] way_word;

  // Every stage holds on the registered stall. A stage whose read data was
  // destroyed by a table write waits one cycle for its own address to be read
  // again, and a stage whose SRAM is being written takes no new header.
  assign result_take = result_valid & !stall;
  assign entry_take = entry_valid & adjacency_fresh & !stall;
  assign entry_free = !entry_valid | entry_take;
  assign hash_take = hash_valid & subnet_fresh & !adjacency_write & !stall & entry_free;
  assign hash_free = !hash_valid | hash_take;
  assign head_pop = head_valid & !subnet_write & !stall & hash_free;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      hash_valid <= 1'b0;
      entry_valid <= 1'b0;
      result_valid <= 1'b0;
      subnet_fresh <= 1'b1;
      adjacency_fresh <= 1'b1;
    end else begin
      hash_valid <= head_pop | (hash_valid & !hash_take);
      entry_valid <= hash_take | (entry_valid & !entry_take);
      result_valid <= entry_take | (result_valid & !result_take);
      subnet_fresh <= !subnet_write;
      adjacency_fresh <= !adjacency_write;
    end
  end

  // adjacency index per way; an ipv6 pair is read at its even way's index
  for (genvar way = 0; way < WAYS; way++) begin : g_hash
    logic [7:0] ipv4_index;
    logic [7:0] ipv6_index;

    assign ipv4_index = adj_hash(head_subnet, head_dst, 1'b0, way);
    assign ipv6_index = adj_hash(head_subnet, head_dst, 1'b1, way - way % 2);
    assign head_way[way] = head_ipv6 ? ipv6_index : ipv4_index;
  end

  irb_clock_gate u_hash_gate (
    .clk       (core_clk),
    .enable    (head_pop),
    .scan_en   (scan_en),
    .gated_clk (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_ipv6 <= head_ipv6;
    hash_subnet <= head_subnet;
    hash_dst <= head_dst;
    hash_ttl <= head_ttl;
    hash_csum <= head_csum;
    hash_way <= head_way;
  end

  // Subnet table, one entry across two macros. The SRAM reads the next
  // header's index if the hash stage frees, and the held header's index again
  // if not. It is enabled only for a valid index, because an unknown address
  // corrupts the model.
  assign subnet_enable = subnet_write | (hash_free ? head_valid : hash_valid);

  always_comb begin
    if (subnet_write) begin
      subnet_address = write_index;
    end else if (hash_free) begin
      subnet_address = head_subnet;
    end else begin
      subnet_address = hash_subnet;
    end
  end

  irb_sram_256x64 u_subnet_low (
    .clk          (core_clk),
    .chip_enable  (subnet_enable),
    .write_enable (subnet_write),
    .address      (subnet_address),
    .write_data   (subnet_data[63:0]),
    .read_data    (subnet_word[63:0])
  );

  irb_sram_256x64 u_subnet_high (
    .clk          (core_clk),
    .chip_enable  (subnet_enable),
    .write_enable (subnet_write),
    .address      (subnet_address),
    .write_data   (subnet_data[127:64]),
    .read_data    (subnet_word[127:64])
  );

  irb_clock_gate u_entry_gate (
    .clk       (core_clk),
    .enable    (hash_take),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_ipv6 <= hash_ipv6;
    entry_subnet <= hash_subnet;
    entry_even_target <= hash_ipv6 ? hash_dst[127:64] : {32'b0, hash_dst[31:0]};
    entry_odd_target <= hash_ipv6 ? hash_dst[63:0] : {32'b0, hash_dst[31:0]};
    entry_ttl <= hash_ttl;
    entry_csum <= hash_csum;
    entry_way <= hash_way;
    entry_subnet_valid <= subnet_word[SUBNET_VALID];
    entry_l2vni <= subnet_word[SUBNET_L2VNI_LSB +: 24];
    entry_bd <= subnet_word[SUBNET_BD_LSB +: 12];
    entry_gw_mac <= subnet_word[SUBNET_GW_MAC_LSB +: 48];
  end

  // adjacency table, one macro per way
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_enable[way] = way_write[way] | (entry_free ? hash_valid : entry_valid);

    always_comb begin
      if (way_write[way]) begin
        way_address[way] = write_index;
      end else if (entry_free) begin
        way_address[way] = hash_way[way];
      end else begin
        way_address[way] = entry_way[way];
      end
    end

    irb_sram_256x128 u_adjacency (
      .clk          (core_clk),
      .chip_enable  (way_enable[way]),
      .write_enable (way_write[way]),
      .address      (way_address[way]),
      .write_data   (way_data[way]),
      .read_data    (way_word[way])
    );
  end

  irb_lane_way_compare #(
    .WAYS (WAYS)
  ) u_compare (
    .ipv6        (entry_ipv6),
    .subnet      (entry_subnet),
    .even_target (entry_even_target),
    .odd_target  (entry_odd_target),
    .words       (way_word),
    .hit         (compare_hit),
    .mac         (compare_mac),
    .no_flood    (compare_no_flood)
  );

  irb_clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (entry_take),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_ipv6 <= entry_ipv6;
    result_ttl <= entry_ttl;
    result_csum <= entry_csum;
    result_subnet_valid <= entry_subnet_valid;
    result_l2vni <= entry_l2vni;
    result_bd <= entry_bd;
    result_gw_mac <= entry_gw_mac;
    result_hit <= compare_hit;
    result_mac <= compare_mac;
    result_no_flood <= compare_no_flood;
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
      assert (!(subnet_write && head_pop))
        else $error("header read the subnet table in its write cycle");
      assert (!(adjacency_write && hash_take))
        else $error("header read the adjacency table in its write cycle");
      assert (!(hash_take && !subnet_fresh))
        else $error("subnet entry taken from a write cycle");
      assert (!(entry_take && !adjacency_fresh))
        else $error("adjacency words taken from a write cycle");
    end
  end
`endif

endmodule
