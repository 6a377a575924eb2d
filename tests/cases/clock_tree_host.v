// the top around the late lane of clock_tree_late_lane.v: one buffer drives the lanes and the top's
// own core_clk registers, which exchange data with each lane, and one the axi_clk register
module irb_host (core_clk, axi_clk, status);
  input core_clk;
  input axi_clk;
  output status;
  wire core_root;
  wire axi_root;
  wire [3:0] lane_result;
  wire [3:0] request;

  BUFx4_ASAP7_75t_R u_core_root (.A(core_clk), .Y(core_root));
  BUFx4_ASAP7_75t_R u_axi_root (.A(axi_clk), .Y(axi_root));
  irb_lane u_lane0 (.core_clk(core_root), .request(request[0]), .result(lane_result[0]));
  DFFHQNx1_ASAP7_75t_R u_capture0 (.CLK(core_root), .D(lane_result[0]), .QN(request[0]));
  irb_lane u_lane1 (.core_clk(core_root), .request(request[1]), .result(lane_result[1]));
  DFFHQNx1_ASAP7_75t_R u_capture1 (.CLK(core_root), .D(lane_result[1]), .QN(request[1]));
  irb_lane u_lane2 (.core_clk(core_root), .request(request[2]), .result(lane_result[2]));
  DFFHQNx1_ASAP7_75t_R u_capture2 (.CLK(core_root), .D(lane_result[2]), .QN(request[2]));
  irb_lane u_lane3 (.core_clk(core_root), .request(request[3]), .result(lane_result[3]));
  DFFHQNx1_ASAP7_75t_R u_capture3 (.CLK(core_root), .D(lane_result[3]), .QN(request[3]));
  DFFHQNx1_ASAP7_75t_R u_status (.CLK(axi_root), .D(request[0]), .QN(status));
endmodule
