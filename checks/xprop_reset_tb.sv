module xprop_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef NETLIST
  localparam string NAME = "xprop_reset_synth";
`else
  localparam string NAME = "xprop_reset_rtl";
`endif
  localparam real PERIOD_NS = 0.943;
  localparam int PULSE = 4;
  localparam int CYCLES = 80;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] hdr_ready;
  logic [3:0] desc_valid;
  logic [179:0] desc_data [4];
  logic awready;
  logic wready;
  logic bvalid;
  logic [1:0] bresp;
  logic arready;
  logic rvalid;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic [49:0] scan_out;

  // every input is known and idle, so an unknown output can come only from the state
  irb_host dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .hdr0_valid    (1'b0),
    .hdr0_ready    (hdr_ready[0]),
    .hdr0_data     (200'b0),
    .hdr1_valid    (1'b0),
    .hdr1_ready    (hdr_ready[1]),
    .hdr1_data     (200'b0),
    .hdr2_valid    (1'b0),
    .hdr2_ready    (hdr_ready[2]),
    .hdr2_data     (200'b0),
    .hdr3_valid    (1'b0),
    .hdr3_ready    (hdr_ready[3]),
    .hdr3_data     (200'b0),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (1'b1),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (1'b1),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (1'b1),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (1'b1),
    .desc3_data    (desc_data[3]),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (awready),
    .s_axi_awaddr  (12'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (wready),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_araddr  (12'b0),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (50'b0),
    .scan_out      (scan_out)
  );

  // the lanes' handshakes with the top, at the lane pins
  wire [3:0] mreq_valid = {dut.u_lane3.mreq_valid, dut.u_lane2.mreq_valid, dut.u_lane1.mreq_valid, dut.u_lane0.mreq_valid};
  wire [3:0] mreq_credit = {dut.u_lane3.mreq_credit, dut.u_lane2.mreq_credit, dut.u_lane1.mreq_credit, dut.u_lane0.mreq_credit};
  wire [3:0] mrsp_valid = {dut.u_lane3.mrsp_valid, dut.u_lane2.mrsp_valid, dut.u_lane1.mrsp_valid, dut.u_lane0.mrsp_valid};
  wire [3:0] cfg_wr_valid = {dut.u_lane3.cfg_wr_valid, dut.u_lane2.cfg_wr_valid, dut.u_lane1.cfg_wr_valid,
                             dut.u_lane0.cfg_wr_valid};
  wire [3:0] cfg_status_we = {dut.u_lane3.cfg_status_we, dut.u_lane2.cfg_status_we, dut.u_lane1.cfg_status_we,
                              dut.u_lane0.cfg_status_we};

  // both clocks from one process, every second core edge an AXI edge
  int edge_count = 0;
  initial begin
    #(PERIOD_NS / 2);
    forever begin
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      edge_count++;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  string first_unknown [string];

  function automatic void sample(string name, logic value);
    if ($isunknown(value) && !first_unknown.exists(name)) begin
      first_unknown[name] = $sformatf("%s is %b after core edge %0d", name, value, edge_count);
    end
  endfunction

  // both resets are low from power-up for exactly the specified pulse, so the first core edge is E
  // and the first AXI edge is A. the core ports must be known from E+3 and E+4, the AXI ports from
  // A+2, which is core edge E+4.
  initial begin
    wait (edge_count == PULSE);
    @(negedge core_clk) core_rst_n = 1'b1;
    wait (edge_count == 2 * PULSE);
    @(negedge core_clk) axi_rst_n = 1'b1;
  end

  always @(negedge core_clk) begin
    if (edge_count >= 4) begin
      for (int lane = 0; lane < 4; lane++) sample($sformatf("hdr%0d_ready", lane), hdr_ready[lane]);
    end
    if (edge_count >= 5) begin
      for (int lane = 0; lane < 4; lane++) begin
        sample($sformatf("desc%0d_valid", lane), desc_valid[lane]);
        sample($sformatf("lane %0d mreq_valid", lane), mreq_valid[lane]);
        sample($sformatf("lane %0d mreq_credit", lane), mreq_credit[lane]);
        sample($sformatf("lane %0d mrsp_valid", lane), mrsp_valid[lane]);
        sample($sformatf("lane %0d cfg_wr_valid", lane), cfg_wr_valid[lane]);
        sample($sformatf("lane %0d cfg_status_we", lane), cfg_status_we[lane]);
      end
      sample("s_axi_awready", awready);
      sample("s_axi_wready", wready);
      sample("s_axi_arready", arready);
      sample("s_axi_bvalid", bvalid);
      sample("s_axi_rvalid", rvalid);
    end
    if (edge_count == CYCLES) begin
      foreach (first_unknown[name]) $display("%s", first_unknown[name]);
      $display("CHECK %s %s %0d unknown_outputs (limit 0)", NAME, first_unknown.size() == 0 ? "PASS" : "FAIL",
               first_unknown.size());
      $finish;
    end
  end

endmodule
