module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_HOST
  localparam int CHAINS = 50;
  localparam string NAME = "scan_shift_host";
`else
  localparam int CHAINS = 10;
  localparam string NAME = "scan_shift_lane";
`endif
  localparam int COMPARED = 64;
  localparam int MAX_SHIFTS = 1024;

  // both clocks shift together at 10 ns
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_HOST
  irb_host dut (
    .core_clk   (clk),
    .axi_clk    (clk),
    .core_rst_n (1'b1),
    .axi_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  irb_lane dut (
    .core_clk  (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int length [CHAINS];
  bit invert [CHAINS];
  bit traced [CHAINS];
  string fault [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];

  // chain table from the netlist's own trace
  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    int flops;
    int inverted;
    string reason;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "%s cannot be read", path);
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line == "") continue;
      if ($sscanf(line, "chain %d flops %d invert %d", chain, flops, inverted) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        invert[chain] = inverted[0];
        traced[chain] = 1'b1;
        if (flops + COMPARED > MAX_SHIFTS) fault[chain] = $sformatf("%0d flops, beyond the %0d shifts run", flops, MAX_SHIFTS - COMPARED);
      end else if ($sscanf(line, "chain %d broken %s", chain, reason) == 2 && chain >= 0 && chain < CHAINS) begin
        fault[chain] = {"broken in the netlist: ", line};
      end else begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
    end
    $fclose(file);
  endtask

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    string path;
    int shifts;
    int failed;
    int unsigned state;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    for (int chain = 0; chain < CHAINS; chain++) fault[chain] = "";
    read_chains(path);

    shifts = COMPARED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!traced[chain] && fault[chain] == "") fault[chain] = "missing from the chain table";
      if (traced[chain] && fault[chain] == "" && length[chain] + COMPARED > shifts) shifts = length[chain] + COMPARED;
    end

    state = 32'h2545_f491;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < MAX_SHIFTS; shift++) begin
        state = next_random(state);
        pattern[chain][shift] = state[7];
      end
    end

    // after `shift` rising edges, scan_out shows the bit that went in `length` edges earlier
    for (int shift = 0; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][shift];
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (fault[chain] != "" || shift < length[chain]) continue;
        expected = pattern[chain][shift - length[chain]] ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          fault[chain] = $sformatf("scan_out[%0d] is %b after %0d shifts, expected %b", chain, scan_out[chain], shift, expected);
        end
      end
      #4 clk = 1'b1;
      #5 clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (fault[chain] != "") begin
        failed++;
        $display("chain %0d: %s", chain, fault[chain]);
      end else begin
        $display("chain %0d: %0d flops, %s, %0d bits as expected", chain, length[chain], invert[chain] ? "inverting" : "not inverting",
                 shifts + 1 - length[chain]);
      end
    end
    $display("CHECK %s %s %0d failed_chains (limit 0)", NAME, failed == 0 ? "PASS" : "FAIL", failed);
    $finish;
  end

endmodule
