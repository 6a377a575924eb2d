module irb_lane #(
  parameter int ADJ_WAYS = irb_pkg::ADJ_WAYS
) (
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [9:0]                      scan_in,
  output logic [9:0]                      scan_out,

  input  logic                            hdr_valid,
  output logic                            hdr_ready,
  input  logic [irb_pkg::HDR_BITS-1:0]    hdr_data,

  output logic                            desc_valid,
  input  logic                            desc_ready,
  output logic [irb_pkg::DESC_BITS-1:0]   desc_data,

  output logic                            mreq_valid,
  output logic [2:0]                      mreq_bank,
  output logic [7:0]                      mreq_index,
  output logic [irb_pkg::KEY_BITS-1:0]    mreq_key,
  output logic                            mreq_flags,
  input  logic                            mreq_credit,

  input  logic                            mrsp_valid,
  input  logic [1:0]                      mrsp_action,
  input  logic [irb_pkg::EGRESS_BITS-1:0] mrsp_egress,
  input  logic                            mrsp_flags,

  input  logic                            cfg_wr_valid,
  input  logic [1:0]                      cfg_wr_table,
  input  logic [1:0]                      cfg_wr_way,
  input  logic [7:0]                      cfg_wr_index,
  input  logic [irb_pkg::TABLE_BITS-1:0]  cfg_wr_data,
  input  logic                            cfg_glean_trap,
  input  logic                            cfg_status_we,
  input  logic [3:0]                      cfg_status_wdata,
  output logic [3:0]                      cfg_status
);

  logic                                   rst_q;
  logic                                   reset_n;
  logic                                   stall;

  logic                                   head_valid;
  logic                                   head_ipv6;
  logic [7:0]                             head_subnet;
  logic [127:0]                           head_dst;
  logic [7:0]                             head_ttl;
  logic [15:0]                            head_csum;
  logic                                   head_pop;

  logic                                   subnet_write;
  logic [127:0]                           subnet_data;
  logic                                   adjacency_write;
  logic [ADJ_WAYS-1:0]                    way_write;
  logic [ADJ_WAYS-1:0][127:0]             way_data;
  logic [7:0]                             write_index;

  logic                                   result_take;
  logic                                   result_ipv6;
  logic [7:0]                             result_ttl;
  logic [15:0]                            result_csum;
  logic                                   result_subnet_valid;
  logic [23:0]                            result_l2vni;
  logic [11:0]                            result_bd;
  logic [47:0]                            result_gw_mac;
  logic [ADJ_WAYS-1:0]                    result_hit;
  logic [47:0]                            result_mac;
  logic                                   result_no_flood;

  logic                                   allocate_request;
  logic [irb_pkg::DESC_BITS-1:0]          allocate_descriptor;
  logic [2:0]                             allocate_events;
  logic                                   pending_full_next;
  logic                                   pending_ready;
  logic [irb_pkg::DESC_BITS-1:0]          pending_descriptor;
  logic [2:0]                             pending_events;
  logic                                   pending_pop;

  // Every control register is reset from this one stage. Test mode takes the
  // reset straight from the port.
  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : rst_q;

  // the layout flow stitches the chains
  assign scan_out = '0;

  irb_lane_input u_input (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .head_valid  (head_valid),
    .head_ipv6   (head_ipv6),
    .head_subnet (head_subnet),
    .head_dst    (head_dst),
    .head_ttl    (head_ttl),
    .head_csum   (head_csum),
    .head_pop    (head_pop)
  );

  irb_lane_table_write #(
    .WAYS (ADJ_WAYS)
  ) u_table_write (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_table    (cfg_wr_table),
    .cfg_wr_way      (cfg_wr_way),
    .cfg_wr_index    (cfg_wr_index),
    .cfg_wr_data     (cfg_wr_data),
    .subnet_write    (subnet_write),
    .subnet_data     (subnet_data),
    .adjacency_write (adjacency_write),
    .way_write       (way_write),
    .way_data        (way_data),
    .write_index     (write_index)
  );

  irb_lane_lookup #(
    .WAYS (ADJ_WAYS)
  ) u_lookup (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .stall               (stall),
    .head_valid          (head_valid),
    .head_ipv6           (head_ipv6),
    .head_subnet         (head_subnet),
    .head_dst            (head_dst),
    .head_ttl            (head_ttl),
    .head_csum           (head_csum),
    .head_pop            (head_pop),
    .subnet_write        (subnet_write),
    .subnet_data         (subnet_data),
    .adjacency_write     (adjacency_write),
    .way_write           (way_write),
    .way_data            (way_data),
    .write_index         (write_index),
    .result_take         (result_take),
    .result_ipv6         (result_ipv6),
    .result_ttl          (result_ttl),
    .result_csum         (result_csum),
    .result_subnet_valid (result_subnet_valid),
    .result_l2vni        (result_l2vni),
    .result_bd           (result_bd),
    .result_gw_mac       (result_gw_mac),
    .result_hit          (result_hit),
    .result_mac          (result_mac),
    .result_no_flood     (result_no_flood)
  );

  irb_lane_request #(
    .WAYS (ADJ_WAYS)
  ) u_request (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .cfg_glean_trap      (cfg_glean_trap),
    .result_take         (result_take),
    .result_ipv6         (result_ipv6),
    .result_ttl          (result_ttl),
    .result_csum         (result_csum),
    .result_subnet_valid (result_subnet_valid),
    .result_l2vni        (result_l2vni),
    .result_bd           (result_bd),
    .result_gw_mac       (result_gw_mac),
    .result_hit          (result_hit),
    .result_mac          (result_mac),
    .result_no_flood     (result_no_flood),
    .pending_full_next   (pending_full_next),
    .stall               (stall),
    .mreq_valid          (mreq_valid),
    .mreq_bank           (mreq_bank),
    .mreq_index          (mreq_index),
    .mreq_key            (mreq_key),
    .mreq_flags          (mreq_flags),
    .mreq_credit         (mreq_credit),
    .allocate_request    (allocate_request),
    .allocate_descriptor (allocate_descriptor),
    .allocate_events     (allocate_events)
  );

  irb_lane_pending u_pending (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .allocate            (result_take),
    .allocate_request    (allocate_request),
    .allocate_descriptor (allocate_descriptor),
    .allocate_events     (allocate_events),
    .full_next           (pending_full_next),
    .mrsp_valid          (mrsp_valid),
    .mrsp_action         (mrsp_action),
    .mrsp_egress         (mrsp_egress),
    .head_ready          (pending_ready),
    .head_descriptor     (pending_descriptor),
    .head_events         (pending_events),
    .head_pop            (pending_pop)
  );

  irb_lane_output u_output (
    .core_clk           (core_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .pending_ready      (pending_ready),
    .pending_descriptor (pending_descriptor),
    .pending_events     (pending_events),
    .pending_pop        (pending_pop),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .cfg_status_we      (cfg_status_we),
    .cfg_status_wdata   (cfg_status_wdata),
    .cfg_status         (cfg_status)
  );

endmodule
