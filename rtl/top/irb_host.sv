module irb_host
  import irb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 axi_clk,
  input  logic                 core_rst_n,
  input  logic                 axi_rst_n,

  input  logic                 hdr0_valid,
  output logic                 hdr0_ready,
  input  logic [HDR_BITS-1:0]  hdr0_data,
  input  logic                 hdr1_valid,
  output logic                 hdr1_ready,
  input  logic [HDR_BITS-1:0]  hdr1_data,
  input  logic                 hdr2_valid,
  output logic                 hdr2_ready,
  input  logic [HDR_BITS-1:0]  hdr2_data,
  input  logic                 hdr3_valid,
  output logic                 hdr3_ready,
  input  logic [HDR_BITS-1:0]  hdr3_data,

  output logic                 desc0_valid,
  input  logic                 desc0_ready,
  output logic [DESC_BITS-1:0] desc0_data,
  output logic                 desc1_valid,
  input  logic                 desc1_ready,
  output logic [DESC_BITS-1:0] desc1_data,
  output logic                 desc2_valid,
  input  logic                 desc2_ready,
  output logic [DESC_BITS-1:0] desc2_data,
  output logic                 desc3_valid,
  input  logic                 desc3_ready,
  output logic [DESC_BITS-1:0] desc3_data,

  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [49:0]          scan_in,
  output logic [49:0]          scan_out
);

  // resets
  logic core_ready;
  logic lane_rst_n;
  logic top_rst_n;
  logic axi_synced_n;

  irb_reset u_reset (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .core_ready    (core_ready),
    .lane_rst_n    (lane_rst_n),
    .top_rst_n     (top_rst_n),
    .axi_synced_n  (axi_synced_n)
  );

  // header and descriptor ports by lane
  logic [LANES-1:0]                hdr_valid;
  logic [LANES-1:0]                hdr_ready;
  logic [LANES-1:0][HDR_BITS-1:0]  hdr_data;
  logic [LANES-1:0]                desc_valid;
  logic [LANES-1:0]                desc_ready;
  logic [LANES-1:0][DESC_BITS-1:0] desc_data;

  assign hdr_valid = {hdr3_valid, hdr2_valid, hdr1_valid, hdr0_valid};
  assign hdr_data = {hdr3_data, hdr2_data, hdr1_data, hdr0_data};
  assign {hdr3_ready, hdr2_ready, hdr1_ready, hdr0_ready} = hdr_ready;
  assign {desc3_valid, desc2_valid, desc1_valid, desc0_valid} = desc_valid;
  assign {desc3_data, desc2_data, desc1_data, desc0_data} = desc_data;
  assign desc_ready = {desc3_ready, desc2_ready, desc1_ready, desc0_ready};

  // lane side of the mac-vrf path
  logic [LANES-1:0]                mreq_valid;
  logic [LANES-1:0][2:0]           mreq_bank;
  logic [LANES-1:0][7:0]           mreq_index;
  logic [LANES-1:0][KEY_BITS-1:0]  mreq_key;
  logic [LANES-1:0]                mreq_flags;
  logic [LANES-1:0]                mreq_credit;
  logic [LANES-1:0]                mrsp_valid;
  logic [LANES-1:0][1:0]           mrsp_action;
  logic [LANES-1:0][EGRESS_BITS-1:0] mrsp_egress;
  logic [LANES-1:0]                mrsp_flags;
  logic [LANES-1:0][3:0]           cfg_status;

  // queue heads, broadcast to every copy of the arbitration
  logic [LANES-1:0]                head_valid;
  logic [LANES-1:0][2:0]           head_bank;
  logic [LANES-1:0][7:0]           head_index;
  logic [LANES-1:0][KEY_BITS-1:0]  head_key;
  logic [LANES-1:0]                head_flags;
  logic [LANES-1:0]                pop;

  // bank responses
  logic [BANKS-1:0]                  response_valid;
  logic [BANKS-1:0][1:0]             response_lane;
  logic [BANKS-1:0][1:0]             response_action;
  logic [BANKS-1:0][EGRESS_BITS-1:0] response_egress;
  logic [BANKS-1:0]                  response_flags;

  // configuration
  logic                  cfg_glean_trap;
  logic                  cfg_wr_valid;
  logic [1:0]            cfg_wr_table;
  logic [1:0]            cfg_wr_way;
  logic [7:0]            cfg_wr_index;
  logic [TABLE_BITS-1:0] cfg_wr_data;
  logic [LANES-1:0]      cfg_status_we;
  logic [3:0]            cfg_status_wdata;
  logic                  mac_write_valid;
  logic [2:0]            mac_write_bank;

  // lanes
  irb_lane u_lane0 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:0]),
    .scan_out         (scan_out[9:0]),
    .hdr_valid        (hdr_valid[0]),
    .hdr_ready        (hdr_ready[0]),
    .hdr_data         (hdr_data[0]),
    .desc_valid       (desc_valid[0]),
    .desc_ready       (desc_ready[0]),
    .desc_data        (desc_data[0]),
    .mreq_valid       (mreq_valid[0]),
    .mreq_bank        (mreq_bank[0]),
    .mreq_index       (mreq_index[0]),
    .mreq_key         (mreq_key[0]),
    .mreq_flags       (mreq_flags[0]),
    .mreq_credit      (mreq_credit[0]),
    .mrsp_valid       (mrsp_valid[0]),
    .mrsp_action      (mrsp_action[0]),
    .mrsp_egress      (mrsp_egress[0]),
    .mrsp_flags       (mrsp_flags[0]),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_table     (cfg_wr_table),
    .cfg_wr_way       (cfg_wr_way),
    .cfg_wr_index     (cfg_wr_index),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_glean_trap   (cfg_glean_trap),
    .cfg_status_we    (cfg_status_we[0]),
    .cfg_status_wdata (cfg_status_wdata),
    .cfg_status       (cfg_status[0])
  );

  irb_lane u_lane1 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:10]),
    .scan_out         (scan_out[19:10]),
    .hdr_valid        (hdr_valid[1]),
    .hdr_ready        (hdr_ready[1]),
    .hdr_data         (hdr_data[1]),
    .desc_valid       (desc_valid[1]),
    .desc_ready       (desc_ready[1]),
    .desc_data        (desc_data[1]),
    .mreq_valid       (mreq_valid[1]),
    .mreq_bank        (mreq_bank[1]),
    .mreq_index       (mreq_index[1]),
    .mreq_key         (mreq_key[1]),
    .mreq_flags       (mreq_flags[1]),
    .mreq_credit      (mreq_credit[1]),
    .mrsp_valid       (mrsp_valid[1]),
    .mrsp_action      (mrsp_action[1]),
    .mrsp_egress      (mrsp_egress[1]),
    .mrsp_flags       (mrsp_flags[1]),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_table     (cfg_wr_table),
    .cfg_wr_way       (cfg_wr_way),
    .cfg_wr_index     (cfg_wr_index),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_glean_trap   (cfg_glean_trap),
    .cfg_status_we    (cfg_status_we[1]),
    .cfg_status_wdata (cfg_status_wdata),
    .cfg_status       (cfg_status[1])
  );

  irb_lane u_lane2 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[29:20]),
    .scan_out         (scan_out[29:20]),
    .hdr_valid        (hdr_valid[2]),
    .hdr_ready        (hdr_ready[2]),
    .hdr_data         (hdr_data[2]),
    .desc_valid       (desc_valid[2]),
    .desc_ready       (desc_ready[2]),
    .desc_data        (desc_data[2]),
    .mreq_valid       (mreq_valid[2]),
    .mreq_bank        (mreq_bank[2]),
    .mreq_index       (mreq_index[2]),
    .mreq_key         (mreq_key[2]),
    .mreq_flags       (mreq_flags[2]),
    .mreq_credit      (mreq_credit[2]),
    .mrsp_valid       (mrsp_valid[2]),
    .mrsp_action      (mrsp_action[2]),
    .mrsp_egress      (mrsp_egress[2]),
    .mrsp_flags       (mrsp_flags[2]),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_table     (cfg_wr_table),
    .cfg_wr_way       (cfg_wr_way),
    .cfg_wr_index     (cfg_wr_index),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_glean_trap   (cfg_glean_trap),
    .cfg_status_we    (cfg_status_we[2]),
    .cfg_status_wdata (cfg_status_wdata),
    .cfg_status       (cfg_status[2])
  );

  irb_lane u_lane3 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[39:30]),
    .scan_out         (scan_out[39:30]),
    .hdr_valid        (hdr_valid[3]),
    .hdr_ready        (hdr_ready[3]),
    .hdr_data         (hdr_data[3]),
    .desc_valid       (desc_valid[3]),
    .desc_ready       (desc_ready[3]),
    .desc_data        (desc_data[3]),
    .mreq_valid       (mreq_valid[3]),
    .mreq_bank        (mreq_bank[3]),
    .mreq_index       (mreq_index[3]),
    .mreq_key         (mreq_key[3]),
    .mreq_flags       (mreq_flags[3]),
    .mreq_credit      (mreq_credit[3]),
    .mrsp_valid       (mrsp_valid[3]),
    .mrsp_action      (mrsp_action[3]),
    .mrsp_egress      (mrsp_egress[3]),
    .mrsp_flags       (mrsp_flags[3]),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_table     (cfg_wr_table),
    .cfg_wr_way       (cfg_wr_way),
    .cfg_wr_index     (cfg_wr_index),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_glean_trap   (cfg_glean_trap),
    .cfg_status_we    (cfg_status_we[3]),
    .cfg_status_wdata (cfg_status_wdata),
    .cfg_status       (cfg_status[3])
  );

  // request queues and response multiplexers
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    irb_request_queue #(
      .LANE (lane)
    ) u_queue (
      .clk            (core_clk),
      .rst_n          (top_rst_n),
      .scan_en        (scan_en),
      .mreq_valid     (mreq_valid[lane]),
      .mreq_bank      (mreq_bank[lane]),
      .mreq_index     (mreq_index[lane]),
      .mreq_key       (mreq_key[lane]),
      .mreq_flags     (mreq_flags[lane]),
      .mreq_credit    (mreq_credit[lane]),
      .head_valid     (head_valid[lane]),
      .head_bank      (head_bank[lane]),
      .head_index     (head_index[lane]),
      .head_key       (head_key[lane]),
      .head_flags     (head_flags[lane]),
      .all_head_valid (head_valid),
      .all_head_bank  (head_bank),
      .write_valid    (mac_write_valid),
      .write_bank     (mac_write_bank),
      .pop            (pop[lane])
    );

    irb_response_mux #(
      .LANE (lane)
    ) u_response_mux (
      .clk             (core_clk),
      .rst_n           (top_rst_n),
      .grant           (pop[lane]),
      .grant_bank      (head_bank[lane]),
      .response_valid  (response_valid),
      .response_lane   (response_lane),
      .response_action (response_action),
      .response_egress (response_egress),
      .response_flags  (response_flags),
      .mrsp_valid      (mrsp_valid[lane]),
      .mrsp_action     (mrsp_action[lane]),
      .mrsp_egress     (mrsp_egress[lane]),
      .mrsp_flags      (mrsp_flags[lane])
    );
  end

  // mac-vrf banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    irb_mac_bank #(
      .BANK (bank)
    ) u_bank (
      .clk             (core_clk),
      .rst_n           (top_rst_n),
      .scan_en         (scan_en),
      .head_valid      (head_valid),
      .head_bank       (head_bank),
      .head_index      (head_index),
      .head_key        (head_key),
      .head_flags      (head_flags),
      .write_valid     (mac_write_valid),
      .write_bank      (mac_write_bank),
      .write_index     (cfg_wr_index),
      .write_data      (cfg_wr_data),
      .response_valid  (response_valid[bank]),
      .response_lane   (response_lane[bank]),
      .response_action (response_action[bank]),
      .response_egress (response_egress[bank]),
      .response_flags  (response_flags[bank])
    );
  end

  // axi slave and the core side of its requests
  logic                  request;
  logic [11:0]           request_address;
  logic [31:0]           request_data;
  logic                  acknowledge;
  logic [TABLE_BITS-1:0] stage;

  irb_axi_slave u_axi_slave (
    .clk             (axi_clk),
    .rst_n           (axi_synced_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .stage           (stage),
    .glean_trap      (cfg_glean_trap),
    .lane_status     (cfg_status)
  );

  irb_host_config u_config (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_address  (request_address),
    .request_data     (request_data),
    .stage            (stage),
    .acknowledge      (acknowledge),
    .cfg_glean_trap   (cfg_glean_trap),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_table     (cfg_wr_table),
    .cfg_wr_way       (cfg_wr_way),
    .cfg_wr_index     (cfg_wr_index),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_status_we    (cfg_status_we),
    .cfg_status_wdata (cfg_status_wdata),
    .mac_write_valid  (mac_write_valid),
    .mac_write_bank   (mac_write_bank)
  );

  // the top's own chains are stitched in layout
  assign scan_out[49:40] = '0;

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since control registers power up unknown
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!top_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // every copy of the arbitration decides alike
  logic [LANES-1:0][LANES-1:0]                queue_lane_grant;
  logic [LANES-1:0][BANKS-1:0][LANES-1:0]     queue_bank_grant;
  logic [LANES-1:0][BANKS-1:0]                queue_bank_write;
  logic [BANKS-1:0][LANES-1:0]                bank_lane_grant;
  logic [BANKS-1:0][BANKS-1:0][LANES-1:0]     bank_bank_grant;
  logic [BANKS-1:0][BANKS-1:0]                bank_bank_write;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_queue_copy
    assign queue_lane_grant[lane] = gen_lane[lane].u_queue.lane_grant;
    assign queue_bank_grant[lane] = gen_lane[lane].u_queue.bank_grant;
    assign queue_bank_write[lane] = gen_lane[lane].u_queue.bank_write;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_copy
    assign bank_lane_grant[bank] = gen_bank[bank].u_bank.lane_grant;
    assign bank_bank_grant[bank] = gen_bank[bank].u_bank.bank_grant;
    assign bank_bank_write[bank] = gen_bank[bank].u_bank.bank_write;
  end

  for (genvar copy = 1; copy < LANES; copy++) begin : gen_queue_agree
    assert property (@(posedge core_clk) disable iff (!reset_seen || top_rst_n !== 1'b1)
      queue_lane_grant[copy] == queue_lane_grant[0] &&
      queue_bank_grant[copy] == queue_bank_grant[0] &&
      queue_bank_write[copy] == queue_bank_write[0]);
  end

  for (genvar copy = 0; copy < BANKS; copy++) begin : gen_bank_agree
    assert property (@(posedge core_clk) disable iff (!reset_seen || top_rst_n !== 1'b1)
      bank_lane_grant[copy] == queue_lane_grant[0] &&
      bank_bank_grant[copy] == queue_bank_grant[0] &&
      bank_bank_write[copy] == queue_bank_write[0]);
  end
`endif

endmodule
