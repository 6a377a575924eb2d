module power_window;
  timeunit 1ns;
  timeprecision 1ps;

  real from_ns;
  real to_ns;
  string file;

  // nets of the top and lane netlists only, since the cell models' inner wires carry no power of their own
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || !$value$plusargs("window_vcd=%s", file) || to_ns <= from_ns) begin
      $fatal(1, "power window: +window_from_ns, +window_to_ns and +window_vcd are needed, in that order of time");
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(1, irb_host_tb.dut);
    $dumpvars(1, irb_host_tb.dut.u_lane0);
    $dumpvars(1, irb_host_tb.dut.u_lane1);
    $dumpvars(1, irb_host_tb.dut.u_lane2);
    $dumpvars(1, irb_host_tb.dut.u_lane3);
    #(to_ns - from_ns);
    $dumpall;
    $dumpflush;
    $finish;
  end

endmodule
