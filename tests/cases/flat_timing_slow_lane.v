// a deliberately slow lane for the flat timing check: its output to the top passes 24 inverters,
// more than the case's 300 ps clock allows although each level alone has no register path
module irb_lane (core_clk, request, result);
  input core_clk;
  input request;
  output result;
  wire [24:0] stage;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(core_clk), .D(request), .QN(stage[0]));
  INVx1_ASAP7_75t_R u_stage0 (.A(stage[0]), .Y(stage[1]));
  INVx1_ASAP7_75t_R u_stage1 (.A(stage[1]), .Y(stage[2]));
  INVx1_ASAP7_75t_R u_stage2 (.A(stage[2]), .Y(stage[3]));
  INVx1_ASAP7_75t_R u_stage3 (.A(stage[3]), .Y(stage[4]));
  INVx1_ASAP7_75t_R u_stage4 (.A(stage[4]), .Y(stage[5]));
  INVx1_ASAP7_75t_R u_stage5 (.A(stage[5]), .Y(stage[6]));
  INVx1_ASAP7_75t_R u_stage6 (.A(stage[6]), .Y(stage[7]));
  INVx1_ASAP7_75t_R u_stage7 (.A(stage[7]), .Y(stage[8]));
  INVx1_ASAP7_75t_R u_stage8 (.A(stage[8]), .Y(stage[9]));
  INVx1_ASAP7_75t_R u_stage9 (.A(stage[9]), .Y(stage[10]));
  INVx1_ASAP7_75t_R u_stage10 (.A(stage[10]), .Y(stage[11]));
  INVx1_ASAP7_75t_R u_stage11 (.A(stage[11]), .Y(stage[12]));
  INVx1_ASAP7_75t_R u_stage12 (.A(stage[12]), .Y(stage[13]));
  INVx1_ASAP7_75t_R u_stage13 (.A(stage[13]), .Y(stage[14]));
  INVx1_ASAP7_75t_R u_stage14 (.A(stage[14]), .Y(stage[15]));
  INVx1_ASAP7_75t_R u_stage15 (.A(stage[15]), .Y(stage[16]));
  INVx1_ASAP7_75t_R u_stage16 (.A(stage[16]), .Y(stage[17]));
  INVx1_ASAP7_75t_R u_stage17 (.A(stage[17]), .Y(stage[18]));
  INVx1_ASAP7_75t_R u_stage18 (.A(stage[18]), .Y(stage[19]));
  INVx1_ASAP7_75t_R u_stage19 (.A(stage[19]), .Y(stage[20]));
  INVx1_ASAP7_75t_R u_stage20 (.A(stage[20]), .Y(stage[21]));
  INVx1_ASAP7_75t_R u_stage21 (.A(stage[21]), .Y(stage[22]));
  INVx1_ASAP7_75t_R u_stage22 (.A(stage[22]), .Y(stage[23]));
  INVx1_ASAP7_75t_R u_stage23 (.A(stage[23]), .Y(stage[24]));
  BUFx2_ASAP7_75t_R u_output (.A(stage[24]), .Y(result));
endmodule
