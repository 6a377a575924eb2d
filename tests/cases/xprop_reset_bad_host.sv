// a deliberately faulty top for the reset check: s_axi_bvalid and every lane's mreq_valid come
// from registers that no reset reaches, so the check must find five unknown outputs

module irb_lane (
  input  logic core_clk,
  input  logic rst_n,
  input  logic mreq_credit,
  input  logic mrsp_valid,
  input  logic cfg_wr_valid,
  input  logic cfg_status_we,
  output logic mreq_valid
);

  always_ff @(posedge core_clk) mreq_valid <= mreq_valid & ~mreq_credit;

endmodule

module irb_host (
  input  logic          core_clk,
  input  logic          axi_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,
  input  logic          hdr0_valid,
  output logic          hdr0_ready,
  input  logic [199:0]  hdr0_data,
  input  logic          hdr1_valid,
  output logic          hdr1_ready,
  input  logic [199:0]  hdr1_data,
  input  logic          hdr2_valid,
  output logic          hdr2_ready,
  input  logic [199:0]  hdr2_data,
  input  logic          hdr3_valid,
  output logic          hdr3_ready,
  input  logic [199:0]  hdr3_data,
  output logic          desc0_valid,
  input  logic          desc0_ready,
  output logic [179:0]  desc0_data,
  output logic          desc1_valid,
  input  logic          desc1_ready,
  output logic [179:0]  desc1_data,
  output logic          desc2_valid,
  input  logic          desc2_ready,
  output logic [179:0]  desc2_data,
  output logic          desc3_valid,
  input  logic          desc3_ready,
  output logic [179:0]  desc3_data,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [49:0]   scan_in,
  output logic [49:0]   scan_out
);

  logic [1:0] core_sync;
  logic [1:0] axi_sync;
  logic       core_ready;

  always_ff @(posedge core_clk) core_sync <= {core_sync[0], core_rst_n};
  always_ff @(posedge axi_clk) axi_sync <= {axi_sync[0], axi_rst_n};

  always_ff @(posedge core_clk) begin
    if (!core_sync[1]) begin
      core_ready <= 1'b0;
      desc0_valid <= 1'b0;
      desc1_valid <= 1'b0;
      desc2_valid <= 1'b0;
      desc3_valid <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign hdr0_ready = core_ready;
  assign hdr1_ready = core_ready;
  assign hdr2_ready = core_ready;
  assign hdr3_ready = core_ready;

  always_ff @(posedge axi_clk) begin
    if (!axi_sync[1]) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) s_axi_bvalid <= s_axi_bvalid | s_axi_wvalid;

  irb_lane u_lane0 (
    .core_clk      (core_clk),
    .rst_n         (core_sync[1]),
    .mreq_credit   (1'b0),
    .mrsp_valid    (1'b0),
    .cfg_wr_valid  (1'b0),
    .cfg_status_we (1'b0),
    .mreq_valid    ()
  );

  irb_lane u_lane1 (
    .core_clk      (core_clk),
    .rst_n         (core_sync[1]),
    .mreq_credit   (1'b0),
    .mrsp_valid    (1'b0),
    .cfg_wr_valid  (1'b0),
    .cfg_status_we (1'b0),
    .mreq_valid    ()
  );

  irb_lane u_lane2 (
    .core_clk      (core_clk),
    .rst_n         (core_sync[1]),
    .mreq_credit   (1'b0),
    .mrsp_valid    (1'b0),
    .cfg_wr_valid  (1'b0),
    .cfg_status_we (1'b0),
    .mreq_valid    ()
  );

  irb_lane u_lane3 (
    .core_clk      (core_clk),
    .rst_n         (core_sync[1]),
    .mreq_credit   (1'b0),
    .mrsp_valid    (1'b0),
    .cfg_wr_valid  (1'b0),
    .cfg_status_we (1'b0),
    .mreq_valid    ()
  );

endmodule
