// a top around four lanes of tests/cases/lane_budgets_lane.lib: each lane is fed by one register and
// its outputs are joined into another
module irb_host (core_clk);
  input core_clk;
  wire [3:0] launch_q;
  wire [3:0] drive;
  wire [3:0] ready;
  wire [3:0] desc;
  wire [3:0] mreq;
  wire [7:0] status;
  wire [3:0] joined;
  wire [3:0] capture_q;

  DFFHQNx1_ASAP7_75t_R u_launch0 (.CLK(core_clk), .D(capture_q[0]), .QN(launch_q[0]));
  BUFx2_ASAP7_75t_R u_drive0 (.A(launch_q[0]), .Y(drive[0]));
  irb_lane u_lane0 (.core_clk(core_clk), .hdr_data({drive[0], drive[0]}), .hdr_valid(drive[0]),
    .desc_ready(drive[0]), .mreq_credit(drive[0]), .mrsp_valid(drive[0]), .cfg_wr_valid(drive[0]),
    .rst_n(drive[0]), .hdr_ready(ready[0]), .desc_valid(desc[0]), .mreq_valid(mreq[0]),
    .cfg_status(status[1:0]));
  AND5x1_ASAP7_75t_R u_join0 (.A(ready[0]), .B(desc[0]), .C(mreq[0]), .D(status[0]), .E(status[1]),
    .Y(joined[0]));
  DFFHQNx1_ASAP7_75t_R u_capture0 (.CLK(core_clk), .D(joined[0]), .QN(capture_q[0]));

  DFFHQNx1_ASAP7_75t_R u_launch1 (.CLK(core_clk), .D(capture_q[1]), .QN(launch_q[1]));
  BUFx2_ASAP7_75t_R u_drive1 (.A(launch_q[1]), .Y(drive[1]));
  irb_lane u_lane1 (.core_clk(core_clk), .hdr_data({drive[1], drive[1]}), .hdr_valid(drive[1]),
    .desc_ready(drive[1]), .mreq_credit(drive[1]), .mrsp_valid(drive[1]), .cfg_wr_valid(drive[1]),
    .rst_n(drive[1]), .hdr_ready(ready[1]), .desc_valid(desc[1]), .mreq_valid(mreq[1]),
    .cfg_status(status[3:2]));
  AND5x1_ASAP7_75t_R u_join1 (.A(ready[1]), .B(desc[1]), .C(mreq[1]), .D(status[2]), .E(status[3]),
    .Y(joined[1]));
  DFFHQNx1_ASAP7_75t_R u_capture1 (.CLK(core_clk), .D(joined[1]), .QN(capture_q[1]));

  DFFHQNx1_ASAP7_75t_R u_launch2 (.CLK(core_clk), .D(capture_q[2]), .QN(launch_q[2]));
  BUFx2_ASAP7_75t_R u_drive2 (.A(launch_q[2]), .Y(drive[2]));
  irb_lane u_lane2 (.core_clk(core_clk), .hdr_data({drive[2], drive[2]}), .hdr_valid(drive[2]),
    .desc_ready(drive[2]), .mreq_credit(drive[2]), .mrsp_valid(drive[2]), .cfg_wr_valid(drive[2]),
    .rst_n(drive[2]), .hdr_ready(ready[2]), .desc_valid(desc[2]), .mreq_valid(mreq[2]),
    .cfg_status(status[5:4]));
  AND5x1_ASAP7_75t_R u_join2 (.A(ready[2]), .B(desc[2]), .C(mreq[2]), .D(status[4]), .E(status[5]),
    .Y(joined[2]));
  DFFHQNx1_ASAP7_75t_R u_capture2 (.CLK(core_clk), .D(joined[2]), .QN(capture_q[2]));

  DFFHQNx1_ASAP7_75t_R u_launch3 (.CLK(core_clk), .D(capture_q[3]), .QN(launch_q[3]));
  BUFx2_ASAP7_75t_R u_drive3 (.A(launch_q[3]), .Y(drive[3]));
  irb_lane u_lane3 (.core_clk(core_clk), .hdr_data({drive[3], drive[3]}), .hdr_valid(drive[3]),
    .desc_ready(drive[3]), .mreq_credit(drive[3]), .mrsp_valid(drive[3]), .cfg_wr_valid(drive[3]),
    .rst_n(drive[3]), .hdr_ready(ready[3]), .desc_valid(desc[3]), .mreq_valid(mreq[3]),
    .cfg_status(status[7:6]));
  AND5x1_ASAP7_75t_R u_join3 (.A(ready[3]), .B(desc[3]), .C(mreq[3]), .D(status[6]), .E(status[7]),
    .Y(joined[3]));
  DFFHQNx1_ASAP7_75t_R u_capture3 (.CLK(core_clk), .D(joined[3]), .QN(capture_q[3]));
endmodule
