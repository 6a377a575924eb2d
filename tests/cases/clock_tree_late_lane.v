// a lane whose clock passes eight buffers more than the top's before it reaches its register, so lane
// registers see the edge later than the top's own
module irb_lane (core_clk, request, result);
  input core_clk;
  input request;
  output result;
  wire [8:1] clock;

  BUFx2_ASAP7_75t_R u_clock0 (.A(core_clk), .Y(clock[1]));
  BUFx2_ASAP7_75t_R u_clock1 (.A(clock[1]), .Y(clock[2]));
  BUFx2_ASAP7_75t_R u_clock2 (.A(clock[2]), .Y(clock[3]));
  BUFx2_ASAP7_75t_R u_clock3 (.A(clock[3]), .Y(clock[4]));
  BUFx2_ASAP7_75t_R u_clock4 (.A(clock[4]), .Y(clock[5]));
  BUFx2_ASAP7_75t_R u_clock5 (.A(clock[5]), .Y(clock[6]));
  BUFx2_ASAP7_75t_R u_clock6 (.A(clock[6]), .Y(clock[7]));
  BUFx2_ASAP7_75t_R u_clock7 (.A(clock[7]), .Y(clock[8]));
  DFFHQNx1_ASAP7_75t_R u_result (.CLK(clock[8]), .D(request), .QN(result));
endmodule
