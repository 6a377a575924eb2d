module irb_lane_table_write
  import irb_pkg::*;
#(
  parameter int WAYS = ADJ_WAYS
) (
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  cfg_wr_valid,
  input  logic [1:0]            cfg_wr_table,
  input  logic [1:0]            cfg_wr_way,
  input  logic [7:0]            cfg_wr_index,
  input  logic [TABLE_BITS-1:0] cfg_wr_data,

  output logic                  subnet_write,
  output logic [127:0]          subnet_data,
  output logic                  adjacency_write,
  output logic [WAYS-1:0]       way_write,
  output logic [WAYS-1:0][127:0] way_data,
  output logic [7:0]            write_index
);

  logic                  data_clk;
  logic [127:0]          low_data;
  logic [127:0]          odd_data;
  logic                  word_decode;
  logic                  pair_decode;
  logic [WAYS-1:0]       way_decode;

  // The write register holds its strobes decoded, so that the SRAM controls
  // of the write cycle come straight from flops.
  assign word_decode = cfg_wr_table == TABLE_ADJ_WORD;
  assign pair_decode = cfg_wr_table == TABLE_ADJ_PAIR;

  for (genvar index = 0; index < WAYS; index++) begin : g_decode
    assign way_decode[index] = (word_decode & (cfg_wr_way == 2'(index))) | (pair_decode & (cfg_wr_way == 2'(index / 2)));
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      subnet_write <= 1'b0;
      adjacency_write <= 1'b0;
      way_write <= '0;
    end else begin
      subnet_write <= cfg_wr_valid & (cfg_wr_table == TABLE_SUBNET);
      adjacency_write <= cfg_wr_valid & (word_decode | pair_decode);
      way_write <= {WAYS{cfg_wr_valid}} & way_decode;
    end
  end

  irb_clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    (cfg_wr_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // a pair k writes ways 2k and 2k+1, the odd way from the upper half
  always_ff @(posedge data_clk) begin
    write_index <= cfg_wr_index;
    low_data <= cfg_wr_data[127:0];
    odd_data <= pair_decode ? cfg_wr_data[255:128] : cfg_wr_data[127:0];
  end

  assign subnet_data = low_data;

  for (genvar index = 0; index < WAYS; index++) begin : g_way
    assign way_data[index] = (index % 2 == 1) ? odd_data : low_data;
  end

endmodule
