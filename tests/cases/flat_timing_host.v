// the top around the slow lane of flat_timing_slow_lane.v: each lane's result is captured here
module irb_host (core_clk, result);
  input core_clk;
  output [3:0] result;
  wire [3:0] lane_result;
  wire [3:0] request;

  irb_lane u_lane0 (.core_clk(core_clk), .request(request[0]), .result(lane_result[0]));
  DFFHQNx1_ASAP7_75t_R u_capture0 (.CLK(core_clk), .D(lane_result[0]), .QN(request[0]));
  BUFx2_ASAP7_75t_R u_result0 (.A(request[0]), .Y(result[0]));
  irb_lane u_lane1 (.core_clk(core_clk), .request(request[1]), .result(lane_result[1]));
  DFFHQNx1_ASAP7_75t_R u_capture1 (.CLK(core_clk), .D(lane_result[1]), .QN(request[1]));
  BUFx2_ASAP7_75t_R u_result1 (.A(request[1]), .Y(result[1]));
  irb_lane u_lane2 (.core_clk(core_clk), .request(request[2]), .result(lane_result[2]));
  DFFHQNx1_ASAP7_75t_R u_capture2 (.CLK(core_clk), .D(lane_result[2]), .QN(request[2]));
  BUFx2_ASAP7_75t_R u_result2 (.A(request[2]), .Y(result[2]));
  irb_lane u_lane3 (.core_clk(core_clk), .request(request[3]), .result(lane_result[3]));
  DFFHQNx1_ASAP7_75t_R u_capture3 (.CLK(core_clk), .D(lane_result[3]), .QN(request[3]));
  BUFx2_ASAP7_75t_R u_result3 (.A(request[3]), .Y(result[3]));
endmodule
