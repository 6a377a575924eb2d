// a deliberately faulty lane for the cell share checks: four of its eleven cells are SLVT, and its
// one spare cell is well under 2% of the cell area
module irb_lane (core_clk, data_in, data_out);
  input core_clk;
  input [3:0] data_in;
  output [3:0] data_out;
  wire [3:0] buffered;
  wire [3:0] held;
  wire spare_input;

  BUFx2_ASAP7_75t_SL u_buffer0 (.A(data_in[0]), .Y(buffered[0]));
  BUFx2_ASAP7_75t_SL u_buffer1 (.A(data_in[1]), .Y(buffered[1]));
  BUFx2_ASAP7_75t_SL u_buffer2 (.A(data_in[2]), .Y(buffered[2]));
  BUFx2_ASAP7_75t_SL u_buffer3 (.A(data_in[3]), .Y(buffered[3]));
  SDFHx4_ASAP7_75t_R u_hold0 (.CLK(core_clk), .D(buffered[0]), .SE(1'b0), .SI(1'b0), .QN(held[0]));
  SDFHx4_ASAP7_75t_R u_hold1 (.CLK(core_clk), .D(buffered[1]), .SE(1'b0), .SI(1'b0), .QN(held[1]));
  SDFHx4_ASAP7_75t_R u_hold2 (.CLK(core_clk), .D(buffered[2]), .SE(1'b0), .SI(1'b0), .QN(held[2]));
  SDFHx4_ASAP7_75t_R u_hold3 (.CLK(core_clk), .D(buffered[3]), .SE(1'b0), .SI(1'b0), .QN(held[3]));
  SDFHx4_ASAP7_75t_R u_hold4 (.CLK(core_clk), .D(held[0]), .SE(1'b0), .SI(1'b0), .QN(data_out[0]));
  SDFHx4_ASAP7_75t_R u_hold5 (.CLK(core_clk), .D(held[1]), .SE(1'b0), .SI(1'b0), .QN(data_out[1]));
  INVx1_ASAP7_75t_R spare_inverter (.A(spare_input), .Y());
endmodule
