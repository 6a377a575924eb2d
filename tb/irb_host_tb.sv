module irb_host_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import irb_model_pkg::*;
  import irb_bench_pkg::*;

  // run settings
  string test_name;
  longint seed;
  real period_ns;
  longint cycle_limit;
  bit failed;
  bit trace;

  // ports
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic test_mode;

  logic hdr_valid[LANES];
  logic hdr_ready[LANES];
  header_t hdr_data[LANES];
  logic desc_valid[LANES];
  logic desc_ready[LANES];
  descriptor_t desc_data[LANES];

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [49:0] scan_out;

  irb_host dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .hdr0_valid    (hdr_valid[0]),
    .hdr0_ready    (hdr_ready[0]),
    .hdr0_data     (hdr_data[0]),
    .hdr1_valid    (hdr_valid[1]),
    .hdr1_ready    (hdr_ready[1]),
    .hdr1_data     (hdr_data[1]),
    .hdr2_valid    (hdr_valid[2]),
    .hdr2_ready    (hdr_ready[2]),
    .hdr2_data     (hdr_data[2]),
    .hdr3_valid    (hdr_valid[3]),
    .hdr3_ready    (hdr_ready[3]),
    .hdr3_data     (hdr_data[3]),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[3]),
    .desc3_data    (desc_data[3]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (50'b0),
    .scan_out      (scan_out)
  );

  // Both clocks come from one process, so that every rising edge of axi_clk
  // falls in the same time step as a rising edge of core_clk.
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    core_clk = 0;
    axi_clk = 0;
    #(low_ns);
    forever begin
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(high_ns);
      core_clk = 0;
      #(low_ns);
    end
  end

  // Edges are numbered from the first rising edge of core_clk. AXI edges
  // are the even ones. Read in the active region, `cycle` is the number of
  // the current edge.
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  irb_model model;
  table_software sw;
  table_copy tables;
  bench_random rng;
  bench_random lane_rng[LANES];

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (edge %0d, %.3f ns, seed %0d)", test_name, reason, cycle, $realtime, seed);
    end
    failed = 1;
    $finish(0);
  endfunction

  // traffic settings, changed by the runs
  int pool[LANES][$];
  header_t script[LANES][$];
  int offer_percent[LANES];
  int ready_percent[LANES];
  int trap_percent[LANES];
  logic [15:0] sequence_number[LANES];
  bit traffic_on;

  // scoreboard state
  pending_t expected[LANES][$];
  longint accepted_count[LANES];
  longint sent_count[LANES];
  longint latency_max;
  longint latency_min;
  longint ambiguous_lookups;
  longint host_hits;
  descriptor_t last_descriptor[LANES];
  bit desc_held[LANES];
  descriptor_t desc_held_data[LANES];
  longint quiet_edges[LANES];

  // reset tracking
  logic core_last_sample;
  logic axi_last_sample;
  longint core_low_edge;
  longint core_high_edge;
  bit core_reset_pending;
  int core_reset_delay;
  bit core_in_reset;
  bit core_reset_initial;
  longint core_resets_taken;
  longint axi_low_edge;
  longint axi_high_edge;
  bit axi_reset_seen;
  bit axi_aborting;
  bit checks_on;

  initial begin
    failed = 0;
    traffic_on = 0;
    test_mode = 0;
    checks_on = 0;
    core_last_sample = 1;
    axi_last_sample = 1;
    core_low_edge = -1;
    core_high_edge = -1;
    core_reset_pending = 0;
    core_reset_delay = 4;
    core_in_reset = 0;
    core_reset_initial = 1;
    core_resets_taken = 0;
    axi_low_edge = -1;
    axi_high_edge = -1;
    axi_reset_seen = 0;
    axi_aborting = 0;
    latency_max = 0;
    latency_min = 1000000;
    ambiguous_lookups = 0;
    host_hits = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      hdr_valid[lane] = 0;
      hdr_data[lane] = '0;
      desc_ready[lane] = 0;
      offer_percent[lane] = 0;
      ready_percent[lane] = 100;
      trap_percent[lane] = 0;
      sequence_number[lane] = 16'(lane * 16'h4000);
      accepted_count[lane] = 0;
      sent_count[lane] = 0;
      desc_held[lane] = 0;
      quiet_edges[lane] = 0;
    end
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
  end

  // lookups
  function automatic void descriptor_sent(int lane, descriptor_t actual);
    pending_t item;
    outcome_queue_t outcomes;
    bit unknown;
    int match;
    longint latency;
    if (expected[lane].size() == 0) begin
      fail($sformatf("lane %0d sent a descriptor with no header: %s", lane, describe(actual)));
      return;
    end
    item = expected[lane].pop_front();
    outcomes = model.lookup(item.header, item.accepted, cycle, unknown);
    if (unknown) begin
      fail($sformatf("bench fault: lane %0d header %s reads a table entry that was never written", lane,
                     describe_header(item.header)));
      return;
    end
    match = -1;
    foreach (outcomes[i]) begin
      if (outcomes[i].descriptor === actual) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      $display("lane %0d header %s accepted at edge %0d", lane, describe_header(item.header), item.accepted);
      $display("  sent     %s", describe(actual));
      foreach (outcomes[i]) $display("  expected %s", describe(outcomes[i].descriptor));
      fail($sformatf("lane %0d descriptor differs from the model", lane));
      return;
    end
    if (outcomes.size() > 1) ambiguous_lookups++;
    if (actual[175:128] != 48'b0) host_hits++;
    model.record_events(lane, outcomes[match].events, item.accepted, cycle);
    latency = cycle - item.accepted;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    sent_count[lane]++;
    last_descriptor[lane] = actual;
  endfunction

  function automatic header_t pool_header(int lane);
    host_t host;
    logic [7:0] ttl;
    host = sw.hosts[pool[lane][lane_rng[lane].below(pool[lane].size())]];
    if (lane_rng[lane].percent(trap_percent[lane])) ttl = 8'(lane_rng[lane].below(2));
    else ttl = 8'(2 + lane_rng[lane].below(254));
    sequence_number[lane]++;
    return sw.header_for(host, ttl, sequence_number[lane], lane_rng[lane]);
  endfunction

  // The AXI master acts on the values that the core-edge block samples at
  // each AXI edge, so that it never sees what the edge itself has changed.
  event axi_sampled;
  longint axi_edge_number;
  logic seen_awvalid;
  logic seen_awready;
  logic seen_wvalid;
  logic seen_wready;
  logic seen_bvalid;
  logic seen_bready;
  logic [1:0] seen_bresp;
  logic seen_arvalid;
  logic seen_arready;
  logic seen_rvalid;
  logic seen_rready;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;

  // Everything on the core edge runs in one block: reset tracking, the
  // transfers of this edge, the checks, then the values for the next edge.
  always @(posedge core_clk) begin
    bit axi_edge;
    axi_edge = (cycle % 2) == 0;

    if (core_rst_n !== core_last_sample) begin
      if (core_rst_n === 1'b0) begin
        core_low_edge = cycle;
        core_high_edge = -1;
        core_reset_pending = 1;
        // test mode takes the reset past both synchronizer flops
        core_reset_delay = test_mode === 1'b1 ? 2 : 4;
      end else begin
        core_high_edge = cycle;
      end
    end
    core_last_sample = core_rst_n;
    if (axi_edge) begin
      if (axi_rst_n !== axi_last_sample) begin
        if (axi_rst_n === 1'b0) begin
          axi_low_edge = cycle;
          axi_high_edge = -1;
          axi_reset_seen = 1;
        end else begin
          axi_high_edge = cycle;
        end
      end
      axi_last_sample = axi_rst_n;
    end

    // nothing at the ports is judged before the first reset has acted
    for (int lane = 0; lane < LANES && checks_on; lane++) begin
      if ($isunknown(hdr_ready[lane]) || $isunknown(desc_valid[lane])) begin
        fail($sformatf("lane %0d handshake output is unknown", lane));
      end
      if (desc_valid[lane] === 1'b1 && $isunknown(desc_data[lane])) begin
        fail($sformatf("lane %0d descriptor holds unknown bits", lane));
      end
      if (hdr_valid[lane] === 1'b1 && hdr_ready[lane] === 1'b1) begin
        pending_t item;
        item.header = hdr_data[lane];
        item.accepted = cycle;
        expected[lane].push_back(item);
        accepted_count[lane]++;
      end
      if (desc_valid[lane] === 1'b1 && desc_ready[lane] === 1'b1) begin
        descriptor_sent(lane, desc_data[lane]);
        quiet_edges[lane] = 0;
      end else if (expected[lane].size() > 0 && desc_ready[lane] === 1'b1) begin
        quiet_edges[lane]++;
        if (quiet_edges[lane] > 3000) begin
          fail($sformatf("watchdog: lane %0d holds %0d headers and sent no descriptor for 3000 cycles",
                         lane, expected[lane].size()));
        end
      end
      // The interface gives no edge for the test mode reset beyond the
      // synchronizer bypass, so a held descriptor may go from E on.
      if (desc_held[lane] && !core_in_reset && !(core_reset_pending && core_reset_delay < 4)) begin
        if (desc_valid[lane] !== 1'b1 || desc_data[lane] !== desc_held_data[lane]) begin
          fail($sformatf("lane %0d withdrew or changed a descriptor before its transfer", lane));
        end
      end
      desc_held[lane] = desc_valid[lane] === 1'b1 && desc_ready[lane] !== 1'b1;
      desc_held_data[lane] = desc_data[lane];
    end

    if (axi_edge) begin
      axi_edge_number = cycle;
      seen_awvalid = s_axi_awvalid;
      seen_awready = s_axi_awready;
      seen_wvalid = s_axi_wvalid;
      seen_wready = s_axi_wready;
      seen_bvalid = s_axi_bvalid;
      seen_bready = s_axi_bready;
      seen_bresp = s_axi_bresp;
      seen_arvalid = s_axi_arvalid;
      seen_arready = s_axi_arready;
      seen_rvalid = s_axi_rvalid;
      seen_rready = s_axi_rready;
      seen_rdata = s_axi_rdata;
      seen_rresp = s_axi_rresp;
    end
    if (axi_edge && trace) begin
      $display("axi edge %0d: aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %h %b", cycle, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
               s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp);
    end
    if (axi_edge && checks_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("AXI handshake output is unknown");
      end
    end

    // core reset: the edges of the reset table, from E = core_low_edge, two
    // edges sooner in test mode
    if (core_reset_pending && cycle == core_low_edge + core_reset_delay) begin
      bit taken;
      core_reset_pending = 0;
      if (core_high_edge < 0 || core_high_edge - core_low_edge >= 4) begin
        taken = 1;
      end else begin
        // a pulse shorter than the minimum resets everything or nothing
        taken = 1;
        for (int lane = 0; lane < LANES; lane++) if (hdr_ready[lane] !== 1'b0) taken = 0;
        if (taken) $display("note: a core reset pulse of %0d edges was taken", core_high_edge - core_low_edge);
        else $display("note: a core reset pulse of %0d edges was missed", core_high_edge - core_low_edge);
      end
      if (taken) begin
        for (int lane = 0; lane < LANES; lane++) begin
          expected[lane].delete();
          desc_held[lane] = 0;
          quiet_edges[lane] = 0;
        end
        model.core_reset(cycle);
        core_in_reset = 1;
        core_resets_taken++;
      end
    end
    if (core_in_reset && !core_reset_initial) begin
      if (core_high_edge < 0 || cycle <= core_high_edge + core_reset_delay - 1) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (hdr_ready[lane] !== 1'b0) fail($sformatf("lane %0d hdr_ready is not 0 during the core reset", lane));
        end
        if (axi_edge && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
          fail("the AXI slave is ready while the core domain is in reset");
        end
      end
      if (cycle > core_low_edge + core_reset_delay && (core_high_edge < 0 || cycle <= core_high_edge + core_reset_delay)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (desc_valid[lane] !== 1'b0) fail($sformatf("lane %0d desc_valid is not 0 during the core reset", lane));
        end
      end
    end
    if (core_in_reset && core_high_edge >= 0 && cycle == core_high_edge + core_reset_delay) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (hdr_ready[lane] !== 1'b1) begin
          fail($sformatf("lane %0d hdr_ready is not 1 at edge R+%0d of the core reset", lane, core_reset_delay));
        end
      end
      core_in_reset = 0;
      if (core_reset_initial) checks_on = 1;
      core_reset_initial = 0;
    end

    // axi reset: idle from AXI edge A+2 until the slave accepts again at B+3
    if (axi_edge && axi_reset_seen && cycle >= axi_low_edge + 6 && (axi_high_edge < 0 || cycle <= axi_high_edge + 4)
        && checks_on) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("the AXI slave is not idle during the AXI reset");
      end
    end

    if (cycle > cycle_limit) fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));

    // next header and ready of every lane
    for (int lane = 0; lane < LANES; lane++) begin
      if (hdr_valid[lane] === 1'b1 && hdr_ready[lane] !== 1'b1) begin
        // held until taken
      end else if (traffic_on && script[lane].size() > 0) begin
        hdr_valid[lane] <= 1'b1;
        hdr_data[lane] <= script[lane].pop_front();
      end else if (traffic_on && pool[lane].size() > 0 && lane_rng[lane].percent(offer_percent[lane])) begin
        hdr_valid[lane] <= 1'b1;
        hdr_data[lane] <= pool_header(lane);
      end else begin
        hdr_valid[lane] <= 1'b0;
      end
      desc_ready[lane] <= checks_on && lane_rng[lane].percent(ready_percent[lane]);
    end
    if (axi_edge) -> axi_sampled;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (hdr_valid[lane] === 1'b1 || script[lane].size() > 0 || expected[lane].size() > 0) return 0;
    end
    return 1;
  endfunction

  // stops the pools, lets every scripted header out and takes every descriptor
  task automatic drain();
    int waited;
    for (int lane = 0; lane < LANES; lane++) begin
      offer_percent[lane] = 0;
      ready_percent[lane] = 100;
    end
    waited = 0;
    while (!lanes_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) fail("drain: headers still without descriptors after 20000 cycles");
    end
    wait_cycles(2);
  endtask

  // AXI4-Lite master
  localparam int AXI_TIMEOUT = 4000;


  // Accesses are posted to one process that drives the bus, in order. The
  // simulator copies a task with delays into every place that calls it, so
  // the table writes are plain functions that post and return at once.
  int axi_taken_ticket = -1;
  bit background_stop;
  bit background_done;

  task automatic axi_sync();
    while (sw.finished != sw.posted) @(posedge core_clk);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = sw.post_read(address);
    while (sw.finished <= ticket) @(posedge core_clk);
    data = sw.read_results[ticket].data;
  endtask

  // Order 0 presents AW and W together, 1 sends W `gap` AXI cycles after
  // AW, and 2 sends AW `gap` cycles after W.
  task automatic drive_write(input axi_request_t request, input int ticket, output axi_result_t result);
    bit aw_done;
    bit w_done;
    longint aw_edge;
    longint w_edge;
    logic [1:0] expected_resp;
    int edges;
    int bvalid_edges;
    result.resp = 'x;
    result.data = request.data;
    result.accepted = -1;
    result.answered = -1;
    result.taken = 0;
    result.dropped = 0;
    result.write_id = -1;
    aw_done = 0;
    w_done = 0;
    aw_edge = 0;
    w_edge = 0;
    edges = 0;
    bvalid_edges = 0;
    forever begin
      if (axi_aborting) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        if (result.taken) model.write_dropped(result.write_id, axi_edge_number);
        result.dropped = 1;
        return;
      end
      if (seen_bvalid === 1'b1 && !result.taken) begin
        fail($sformatf("BVALID before the write to %h was taken", request.address));
      end
      if (seen_awvalid && seen_awready === 1'b1) begin
        aw_done = 1;
        aw_edge = axi_edge_number;
        s_axi_awvalid <= 1'b0;
      end
      if (seen_wvalid && seen_wready === 1'b1) begin
        w_done = 1;
        w_edge = axi_edge_number;
        s_axi_wvalid <= 1'b0;
      end
      if (result.taken && seen_bvalid === 1'b1 && seen_bready) begin
        result.answered = axi_edge_number;
        result.resp = seen_bresp;
        s_axi_bready <= 1'b0;
        model.write_answered(result.write_id, axi_edge_number);
        if (seen_bresp !== expected_resp) begin
          fail($sformatf("write of %h to %h with strobe %h answered %b, expected %b", request.data, request.address,
                         request.strobe, seen_bresp, expected_resp));
        end
        return;
      end
      if (aw_done && w_done && !result.taken) begin
        result.taken = 1;
        result.accepted = aw_edge > w_edge ? aw_edge : w_edge;
        result.write_id = model.write(request.address, request.data, request.strobe, result.accepted, expected_resp);
        axi_taken_ticket = ticket;
      end
      if (seen_bvalid === 1'b1) bvalid_edges++;

      if (!aw_done && !seen_awvalid && edges >= (request.order == 2 ? request.gap : 0)) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= request.address;
      end
      if (!w_done && !seen_wvalid && edges >= (request.order == 1 ? request.gap : 0)) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= request.data;
        s_axi_wstrb <= request.strobe;
      end
      if (!seen_bready && bvalid_edges >= request.response_delay) s_axi_bready <= 1'b1;
      edges++;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not answered in %0d AXI axi_edge_numbers", request.address, AXI_TIMEOUT));
      end
      @(axi_sampled);
    end
  endtask

  task automatic drive_read(input axi_request_t request, output axi_result_t result);
    read_expect_t expect_value;
    int edges;
    int rvalid_edges;
    bit ar_done;
    result.resp = 'x;
    result.data = 'x;
    result.accepted = -1;
    result.answered = -1;
    result.taken = 0;
    result.dropped = 0;
    result.write_id = -1;
    ar_done = 0;
    edges = 0;
    rvalid_edges = 0;
    forever begin
      if (axi_aborting) begin
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        result.dropped = 1;
        return;
      end
      if (seen_rvalid === 1'b1 && !ar_done) fail($sformatf("RVALID before the read of %h was taken", request.address));
      if (ar_done && seen_rvalid === 1'b1 && seen_rready) begin
        result.answered = axi_edge_number;
        result.resp = seen_rresp;
        result.data = seen_rdata;
        s_axi_rready <= 1'b0;
        expect_value = model.read(request.address, result.accepted, result.answered);
        if (seen_rresp !== expect_value.resp) begin
          fail($sformatf("read of %h answered %b, expected %b", request.address, seen_rresp, expect_value.resp));
        end
        if (((seen_rdata ^ expect_value.value) & expect_value.care) !== 32'b0 &&
            !(expect_value.has_alternative && seen_rdata === expect_value.alternative)) begin
          fail($sformatf("read of %h returned %h, expected %h in bits %h", request.address, seen_rdata,
                         expect_value.value, expect_value.care));
        end
        return;
      end
      if (seen_arvalid && seen_arready === 1'b1) begin
        ar_done = 1;
        result.taken = 1;
        result.accepted = axi_edge_number;
        s_axi_arvalid <= 1'b0;
      end
      if (seen_rvalid === 1'b1) rvalid_edges++;
      if (!ar_done && !seen_arvalid) begin
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= request.address;
      end
      if (!seen_rready && rvalid_edges >= request.response_delay) s_axi_rready <= 1'b1;
      edges++;
      if (edges > AXI_TIMEOUT) fail($sformatf("AXI read of %h not answered in %0d AXI axi_edge_numbers", request.address, AXI_TIMEOUT));
      @(axi_sampled);
    end
  endtask

  initial begin
    axi_request_t request;
    axi_result_t write_result;
    axi_result_t read_result;
    forever begin
      @(axi_sampled);
      if (sw == null || sw.requests.size() == 0) continue;
      request = sw.requests.pop_front();
      if (request.write && request.read) begin
        fork
          drive_write(request, sw.finished, write_result);
          drive_read(request, read_result);
        join
      end else if (request.write) begin
        drive_write(request, sw.finished, write_result);
      end else begin
        drive_read(request, read_result);
      end
      if (request.write) sw.write_results[sw.finished] = write_result;
      if (request.read) sw.read_results[sw.finished] = read_result;
      sw.finished++;
    end
  end

  function automatic void start_traffic(int offer, int ready);
    for (int lane = 0; lane < LANES; lane++) begin
      offer_percent[lane] = offer;
      ready_percent[lane] = ready;
    end
    traffic_on = 1;
  endfunction

  // the same header on every lane in one cycle, and whether all four descriptors agree
  task automatic probe_all_lanes(header_t header, output bit agree, output descriptor_t result);
    drain();
    for (int lane = 0; lane < LANES; lane++) script[lane].push_back(header);
    drain();
    agree = 1;
    result = last_descriptor[0];
    for (int lane = 1; lane < LANES; lane++) if (last_descriptor[lane] !== result) agree = 0;
  endtask

  // hosts that keep a lane on its own pair of banks, so that lanes never meet at a bank
  function automatic void lane_local_hosts(int per_lane, int absent_per_lane);
    int first;
    first = sw.hosts.size();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < per_lane + absent_per_lane; i++) begin
        host_t host;
        host = sw.host_in_bank(i % 4 == 3, sw.any_valid_subnet(), 2 * lane + i % 2);
        host.installed = i < per_lane;
        pool[lane].push_back(sw.add_host(host));
      end
    end
    sw.prepare_hosts(first, sw.hosts.size() - 1);
  endfunction

  function automatic longint total_accepted();
    longint total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += accepted_count[lane];
    return total;
  endfunction

  // every lane must take a header in every cycle of the window
  task automatic check_full_rate(int cycles, string label);
    longint counts_then[LANES];
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) counts_then[lane] = accepted_count[lane];
    wait_cycles(cycles);
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (accepted_count[lane] - counts_then[lane] < cycles - 1) begin
        fail($sformatf("%s: lane %0d took %0d headers in %0d cycles", label, lane, accepted_count[lane] - counts_then[lane],
                       cycles));
      end
    end
  endtask

  task automatic run_workload();
    logic [7:0] subnet_base;
    longint start_count;
    longint end_count;
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    real rate;
    int window;
    window = 6000;

    // subnets and buckets whose indices differ from a base in one bit each, nine hosts to a bank
    subnet_base = 8'(rng.next32());
    sw.setup_subnet(subnet_base, 1);
    for (int k = 0; k < 8; k++) sw.setup_subnet(subnet_base ^ 8'(1 << k), 1);
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [7:0] bucket_base;
      bucket_base = 8'(rng.next32());
      for (int i = 0; i < 9; i++) begin
        host_t host;
        logic [7:0] bucket;
        bucket = i == 8 ? bucket_base : bucket_base ^ 8'(1 << i);
        host = sw.random_host(i % 4 == 3, sw.any_valid_subnet(), int'({bucket, 3'(bank)}));
        host.mac_entry = rng.percent(85);
        void'(sw.add_host(host));
      end
    end
    sw.prepare_hosts(0, sw.hosts.size() - 1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int h = 0; h < sw.hosts.size(); h++) pool[lane].push_back(h);
    end

    axi_sync();
    start_traffic(100, 100);
    wait_cycles(300);
    @(negedge core_clk);
    start_count = total_accepted();
    load_start = $realtime;
    wait_cycles(window);
    @(negedge core_clk);
    end_count = total_accepted();
    load_end = $realtime;
    rate = real'(end_count - start_count) / real'(window);

    drain();
    @(negedge core_clk);
    idle_start = $realtime;
    wait_cycles(2000);
    @(negedge core_clk);
    idle_end = $realtime;

    $display("FIGURE headers_per_cycle %.3f", rate);
    $display("FIGURE load_start_ns %.3f", load_start);
    $display("FIGURE load_end_ns %.3f", load_end);
    $display("FIGURE idle_start_ns %.3f", idle_start);
    $display("FIGURE idle_end_ns %.3f", idle_end);
    if (rate < 3.2) fail($sformatf("%.3f headers per cycle, below 3.2", rate));
  endtask

  task automatic run_latency();
    bit read_word[ADJ_WAYS][256];
    int spare_words[$];
    logic [7:0] spare_subnets[$];
    int writes_done;

    sw.setup_subnets(4, 0);
    lane_local_hosts(12, 2);
    for (int lane = 0; lane < LANES; lane++) trap_percent[lane] = 5;

    // entries that no lookup reads take the background writes
    for (int way = 0; way < ADJ_WAYS; way++) for (int i = 0; i < 256; i++) read_word[way][i] = 0;
    foreach (sw.hosts[h]) for (int way = 0; way < ADJ_WAYS; way++) read_word[way][sw.host_index(sw.hosts[h], way)] = 1;
    for (int way = 0; way < ADJ_WAYS; way++) for (int i = 0; i < 256; i++) if (!read_word[way][i]) spare_words.push_back(256 * way + i);
    for (int i = 0; i < 256; i++) if (!tables.subnet_written[i]) spare_subnets.push_back(8'(i));

    background_stop = 0;
    background_done = 0;
    writes_done = 0;
    axi_sync();
    start_traffic(100, 100);
    fork
      begin
        while (!background_stop) begin
          logic [127:0] value;
          value = {1'b0, 95'b0, rng.next32()};
          if (rng.percent(50)) begin
            void'(sw.write_subnet(spare_subnets[rng.below(spare_subnets.size())], value));
          end else begin
            int slot;
            slot = spare_words[rng.below(spare_words.size())];
            void'(sw.write_word(slot / 256, 8'(slot % 256), value));
          end
          axi_sync();
          writes_done++;
        end
        background_done = 1;
      end
    join_none
    wait_cycles(3000);
    background_stop = 1;
    wait (background_done);
    drain();

    $display("latency: %0d lane table writes during the traffic", writes_done);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 14) fail($sformatf("latency of %0d cycles, above 14", latency_max));
    if (latency_min < 11 || latency_max > 12) begin
      fail($sformatf("latency of %0d to %0d cycles, the interface gives 11, or 12 with a lane table write",
                     latency_min, latency_max));
    end
  endtask

  task automatic run_bank_conflict();
    longint counts_then[LANES];
    longint after_count[LANES];
    longint total;
    int window;
    window = 2000;
    sw.setup_subnets(2, 0);
    for (int i = 0; i < 24; i++) void'(sw.add_host(sw.host_in_bank(i % 4 == 0, sw.any_valid_subnet(), 0)));
    sw.prepare_hosts(0, sw.hosts.size() - 1);
    for (int lane = 0; lane < LANES; lane++) for (int h = 0; h < sw.hosts.size(); h++) pool[lane].push_back(h);

    axi_sync();
    start_traffic(100, 100);
    wait_cycles(200);
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) counts_then[lane] = sent_count[lane];

    // bucket rewrites on the same bank take priority over the lookups
    wait_cycles(window / 2);
    for (int i = 0; i < 2; i++) begin
      host_t host;
      logic [10:0] hash;
      logic [255:0] value;
      host = sw.hosts[i];
      hash = sw.host_hash(host);
      value = tables.bucket[hash[2:0]][hash[10:3]];
      value[53:22] = rng.next32();
      value[126] = ~value[126];
      void'(sw.write_bucket(hash[2:0], hash[10:3], value));
    end
    for (int bank = 1; bank < BANKS; bank++) void'(sw.write_bucket(bank, 8'(rng.next32()), {rng.bits128(), rng.bits128()}));

    // a stream of commits to a bank that no lookup reads must not disturb the shared one
    background_stop = 0;
    background_done = 0;
    fork
      begin
        logic [255:0] value;
        logic [7:0] index;
        int bank;
        bank = 1 + rng.below(BANKS - 1);
        index = 8'(rng.next32());
        value = {rng.bits128(), rng.bits128()};
        while (!background_stop) begin
          void'(sw.write_bucket(bank, index, value));
          axi_sync();
          wait_cycles(rng.below(4));
        end
        background_done = 1;
      end
    join_none
    wait_cycles(window / 2);
    background_stop = 1;
    wait (background_done);
    @(negedge core_clk);
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      after_count[lane] = sent_count[lane] - counts_then[lane];
      total += after_count[lane];
    end
    drain();

    $display("bank_conflict: %.3f descriptors per cycle on one bank, by lane %0d %0d %0d %0d",
             real'(total) / real'(window), after_count[0], after_count[1], after_count[2], after_count[3]);
    if (real'(total) / real'(window) < 0.95) fail("the shared bank served fewer than 0.95 requests per cycle");
    for (int lane = 0; lane < LANES; lane++) begin
      if (real'(after_count[lane]) < 0.2 * real'(window)) fail($sformatf("lane %0d got under a fifth of the bank", lane));
    end
    check_commits_on_every_bank();
  endtask

  // Every lane keeps all eight banks busy while commits go to each bank in
  // turn, so a commit is often pending on one bank while the queues hold
  // requests for the others. The commits land in buckets that no lookup reads.
  task automatic check_commits_on_every_bank();
    int first;
    int commits;
    bit bucket_read[BANKS][256];
    logic [7:0] spare_bucket[BANKS];
    logic [255:0] value;

    first = sw.hosts.size();
    for (int i = 0; i < 4 * BANKS; i++) void'(sw.add_host(sw.host_in_bank(i % 4 == 2, sw.any_valid_subnet(), i % BANKS)));
    sw.prepare_hosts(first, sw.hosts.size() - 1);
    for (int bank = 0; bank < BANKS; bank++) for (int i = 0; i < 256; i++) bucket_read[bank][i] = 0;
    foreach (sw.hosts[h]) begin
      logic [10:0] hash;
      hash = sw.host_hash(sw.hosts[h]);
      bucket_read[hash[2:0]][hash[10:3]] = 1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      do spare_bucket[bank] = 8'(rng.next32()); while (bucket_read[bank][spare_bucket[bank]]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      pool[lane].delete();
      for (int h = first; h < sw.hosts.size(); h++) pool[lane].push_back(h);
    end
    value = {rng.bits128(), rng.bits128()};
    axi_sync();

    start_traffic(100, 100);
    wait_cycles(50);
    commits = 0;
    for (int round = 0; round < 12; round++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        void'(sw.write_bucket(bank, spare_bucket[bank], value));
        commits++;
      end
      axi_sync();
    end
    drain();
    $display("bank_conflict: %0d commits across all banks under traffic on every bank", commits);
  endtask

  task automatic run_backpressure();
    sw.setup_subnets(3, 1);
    for (int i = 0; i < 28; i++) void'(sw.add_host(sw.random_host(i % 4 == 1, sw.any_valid_subnet(), -1)));
    for (int i = 0; i < 4; i++) begin
      host_t host;
      host = sw.random_host(i % 2, sw.any_valid_subnet(), -1);
      host.installed = 0;
      void'(sw.add_host(host));
    end
    for (int i = 0; i < 2; i++) void'(sw.add_host(sw.random_host(i, sw.invalid_subnets[0], -1)));
    sw.prepare_hosts(0, sw.hosts.size() - 1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int h = 0; h < sw.hosts.size(); h++) pool[lane].push_back(h);
      trap_percent[lane] = 5;
    end

    axi_sync();
    start_traffic(80, 100);

    // buckets and subnet entries written again with their own contents, on every bank
    background_stop = 0;
    background_done = 0;
    fork
      begin
        while (!background_stop) begin
          int h;
          logic [10:0] hash;
          logic [7:0] subnet;
          h = rng.below(sw.hosts.size());
          hash = sw.host_hash(sw.hosts[h]);
          if (tables.bucket_written[hash[2:0]][hash[10:3]]) begin
            void'(sw.write_bucket(hash[2:0], hash[10:3], tables.bucket[hash[2:0]][hash[10:3]]));
          end
          if (rng.percent(30)) begin
            subnet = sw.any_valid_subnet();
            void'(sw.write_subnet(subnet, tables.subnet_entry[subnet]));
          end
          axi_sync();
          wait_cycles(rng.below(10));
        end
        background_done = 1;
      end
    join_none

    for (int phase = 0; phase < 4; phase++) begin
      for (int lane = 0; lane < LANES; lane++) ready_percent[lane] = 25 * (1 + (lane + phase) % 4) - 5;
      wait_cycles(800);
    end
    ready_percent[0] = 0;
    ready_percent[3] = 0;
    wait_cycles(300);
    ready_percent[0] = 60;
    ready_percent[3] = 60;
    wait_cycles(300);
    background_stop = 1;
    wait (background_done);
    check_held_events();
  endtask

  // Each lane gets one kind of status event per round, or none, carried by
  // the second of six descriptors that wait behind a held output. Only that
  // descriptor can set the bit, and the other bits must stay clear.
  task automatic check_held_events();
    int plain;
    int absent;
    int dropped;
    plain = -1;
    absent = -1;
    dropped = -1;
    foreach (sw.hosts[h]) begin
      bit valid_subnet;
      valid_subnet = tables.subnet_entry[sw.hosts[h].subnet][127];
      if (plain < 0 && valid_subnet && sw.hosts[h].installed) plain = h;
      if (absent < 0 && valid_subnet && !sw.hosts[h].installed) absent = h;
      if (dropped < 0 && !valid_subnet) dropped = h;
    end
    if (plain < 0 || absent < 0 || dropped < 0) fail("bench fault: the held event check lacks a host");

    drain();
    wait_cycles(12);
    for (int lane = 0; lane < LANES; lane++) void'(sw.post_write(REG_STATUS + 12'(4 * lane), 32'hf));
    axi_sync();

    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int kind;
        kind = (lane + round) % 4;
        ready_percent[lane] = 0;
        for (int i = 0; i < 6; i++) begin
          if (i == 1 && kind == TTL_SEEN) begin
            script[lane].push_back(sw.header_for(sw.hosts[plain], 8'(round % 2), 16'(i), lane_rng[lane]));
          end else if (i == 1 && kind == GLEAN_SEEN) begin
            script[lane].push_back(sw.header_for(sw.hosts[absent], 8'd64, 16'(i), lane_rng[lane]));
          end else if (i == 1 && kind == SUBNET_SEEN) begin
            script[lane].push_back(sw.header_for(sw.hosts[dropped], 8'd64, 16'(i), lane_rng[lane]));
          end else begin
            script[lane].push_back(sw.header_for(sw.hosts[plain], 8'(2 + lane_rng[lane].below(254)), 16'(i), lane_rng[lane]));
          end
        end
      end
      while (script[0].size() + script[1].size() + script[2].size() + script[3].size() > 0) @(posedge core_clk);
      wait_cycles(20);
      for (int lane = 0; lane < LANES; lane++) begin
        if (desc_valid[lane] !== 1'b1) fail($sformatf("lane %0d offers no descriptor after 20 held cycles", lane));
      end
      drain();
      wait_cycles(12);
      sw.status_read_all();
      for (int lane = 0; lane < LANES; lane++) void'(sw.post_write(REG_STATUS + 12'(4 * lane), 32'hf));
      axi_sync();
    end
  endtask

  task automatic run_table_writes();
    int first_absent;
    int pair_a;
    int pair_b;
    int shared[3];
    int pair;
    logic [7:0] pair_index;
    bit a_present;

    sw.setup_subnets(2, 0);
    for (int i = 0; i < 20; i++) void'(sw.add_host(sw.random_host(i % 5 == 4, sw.any_valid_subnet(), -1)));
    first_absent = sw.hosts.size();
    for (int i = 0; i < 4; i++) begin
      host_t host;
      host = sw.random_host(i % 2, sw.any_valid_subnet(), -1);
      host.installed = 0;
      void'(sw.add_host(host));
    end

    // three hosts of one bucket, the third not yet in it
    shared[0] = sw.add_host(sw.random_host(0, sw.valid_subnets[0], -1));
    shared[1] = sw.add_host(sw.random_host(0, sw.valid_subnets[0], int'(sw.host_hash(sw.hosts[shared[0]]))));
    shared[2] = sw.add_host(sw.random_host(1, sw.valid_subnets[0], int'(sw.host_hash(sw.hosts[shared[0]]))));
    sw.hosts[shared[2]].mac_entry = 0;
    pair_a = sw.add_host(sw.random_host(1, sw.valid_subnets[1], -1));
    sw.prepare_hosts(0, sw.hosts.size() - 1);

    // host B takes host A's pair slot: same upper address, other lower half and MAC
    pair = sw.hosts[pair_a].slot;
    if (pair < 0) fail("bench fault: the IPv6 host of the pair test found no free pair");
    pair_index = sw.host_index(sw.hosts[pair_a], 2 * pair);
    begin
      host_t host;
      host = sw.hosts[pair_a];
      host.mac = {8'h02, 40'(rng.next64())};
      do host.dst[63:0] = rng.next64(); while (sw.host_index(host, 2 * pair) != pair_index);
      host.installed = 0;
      pair_b = sw.add_host(host);
      sw.clear_words(pair_b, pair_b);
      sw.hosts[pair_b].mac_entry = 1;
      sw.install_bucket(pair_b);
    end
    a_present = 1;

    for (int lane = 0; lane < LANES; lane++) for (int h = 0; h < sw.hosts.size(); h++) pool[lane].push_back(h);
    axi_sync();
    start_traffic(100, 100);
    wait_cycles(100);

    for (int step = 0; step < 36; step++) begin
      int h;
      if (step == 10) ready_percent[1] = 0;
      if (step == 18) ready_percent[1] = 100;
      h = rng.below(first_absent);
      case (step % 6)
        0: begin
          // MAC-VRF entry changed between local and remote
          logic [10:0] hash;
          logic [255:0] value;
          hash = sw.host_hash(sw.hosts[h]);
          value = tables.bucket[hash[2:0]][hash[10:3]];
          for (int e = 0; e < 2; e++) begin
            if (value[128 * e + 127] && value[128 * e + 54 +: 48] == sw.hosts[h].mac) begin
              value[128 * e + 126] = ~value[128 * e + 126];
              value[128 * e + 22 +: 32] = rng.next32();
            end
          end
          void'(sw.write_bucket(hash[2:0], hash[10:3], value));
        end
        1: begin
          // gateway MAC and bridge domain of a subnet
          logic [7:0] subnet;
          logic [127:0] entry;
          subnet = sw.valid_subnets[rng.below(sw.valid_subnets.size())];
          entry = tables.subnet_entry[subnet];
          entry[90:43] = 48'(rng.next64());
          entry[102:91] = 12'(rng.next32());
          void'(sw.write_subnet(subnet, entry));
        end
        2: begin
          // an IPv4 host removed or put back in its way
          if (!sw.hosts[h].ipv6 && sw.hosts[h].installed && sw.hosts[h].slot >= 0) begin
            logic [7:0] index;
            logic [127:0] word;
            index = sw.host_index(sw.hosts[h], sw.hosts[h].slot);
            word = tables.word[sw.hosts[h].slot][index];
            word[127] = ~word[127];
            void'(sw.write_word(sw.hosts[h].slot, index, word));
          end
        end
        3: begin
          // an IPv4 host moved to another free way, written there before its old word is cleared
          if (!sw.hosts[h].ipv6 && sw.hosts[h].installed && sw.hosts[h].slot >= 0 &&
              tables.word[sw.hosts[h].slot][sw.host_index(sw.hosts[h], sw.hosts[h].slot)][127]) begin
            for (int way = 0; way < ADJ_WAYS; way++) begin
              if (way != sw.hosts[h].slot && tables.word_free(way, sw.host_index(sw.hosts[h], way))) begin
                logic [7:0] old_index;
                old_index = sw.host_index(sw.hosts[h], sw.hosts[h].slot);
                void'(sw.write_word(way, sw.host_index(sw.hosts[h], way), tables.word[sw.hosts[h].slot][old_index]));
                void'(sw.write_word(sw.hosts[h].slot, old_index, '0));
                sw.hosts[h].slot = way;
                break;
              end
            end
          end
        end
        4: begin
          // the IPv6 pair slot flips between hosts A and B in one commit
          int next;
          next = a_present ? pair_b : pair_a;
          void'(sw.write_pair(pair, pair_index, sw.even_word(sw.hosts[next]), sw.odd_word(sw.hosts[next])));
          a_present = !a_present;
        end
        default: begin
          // the second host of the shared bucket replaced by the third, then back
          logic [10:0] hash;
          logic [255:0] value;
          int incoming;
          hash = sw.host_hash(sw.hosts[shared[0]]);
          value = tables.bucket[hash[2:0]][hash[10:3]];
          incoming = sw.hosts[shared[1]].mac_entry ? shared[2] : shared[1];
          for (int e = 0; e < 2; e++) begin
            if (value[128 * e + 127] && value[128 * e + 54 +: 48] != sw.hosts[shared[0]].mac) begin
              value[128 * e +: 128] = make_mac_entry(1, sw.hosts[incoming].remote, sw.subnet_l2vni(sw.hosts[incoming].subnet),
                                                     sw.hosts[incoming].mac, sw.hosts[incoming].egress, 22'b0);
            end
          end
          sw.hosts[shared[1]].mac_entry = incoming == shared[1];
          sw.hosts[shared[2]].mac_entry = incoming == shared[2];
          void'(sw.write_bucket(hash[2:0], hash[10:3], value));
        end
      endcase
      axi_sync();
      wait_cycles(rng.below(30));
    end
  endtask

  task automatic run_adjacency_load();
    int target_count;
    int placed;
    int failures;
    int moves;
    logic [10:0] bucket_hash;
    logic [20:0] mac_upper;
    bit address_used[logic [31:0]];
    longint hits_before;

    sw.setup_subnets(1, 0);
    bucket_hash = 11'(rng.next32());
    mac_upper = 21'(rng.next32()) | 21'h100000;
    void'(sw.write_bucket(bucket_hash[2:0], bucket_hash[10:3], '0));

    // the whole adjacency table starts empty
    sw.stage('0, 8);
    for (int index = 0; index < 256; index++) begin
      for (int pair = 0; pair < ADJ_WAYS / 2; pair++) void'(sw.write_pair(pair, 8'(index), '0, '0));
      if (ADJ_WAYS % 2 == 1) void'(sw.write_word(ADJ_WAYS - 1, 8'(index), '0));
    end

    // every host's MAC-VRF key falls in one bucket, so that one bucket serves all lookups
    target_count = ADJ_WAYS * 256 * 9 / 10;
    placed = 0;
    failures = 0;
    moves = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      offer_percent[lane] = 30;
      ready_percent[lane] = 100;
    end
    for (int i = 0; i < target_count; i++) begin
      host_t host;
      word_write_queue_t writes;
      int h;
      host = sw.random_host(0, sw.valid_subnets[0], -1);
      while (address_used.exists(host.dst[31:0])) host.dst[31:0] = rng.next32();
      address_used[host.dst[31:0]] = 1;
      host.no_flood = 0;
      host.mac[47:27] = mac_upper;
      host.mac[10:0] ^= sw.host_hash(host) ^ bucket_hash;
      h = sw.add_host(host);
      if (tables.insert_ipv4(sw.ipv4_word(host), 4000, writes)) begin
        foreach (writes[w]) void'(sw.write_word(writes[w].way, writes[w].index, writes[w].word));
        moves += writes.size() - 1;
        placed++;
      end else begin
        sw.hosts[h].installed = 0;
        failures++;
      end
      // lookups run beside the last tenth of the inserts
      if (i == target_count * 9 / 10) begin
        axi_sync();
        traffic_on = 1;
      end
      if (traffic_on) begin
        axi_sync();
        if (sw.hosts[h].installed) for (int lane = 0; lane < LANES; lane++) pool[lane].push_back(h);
      end
    end
    axi_sync();
    drain();

    hits_before = host_hits;
    for (int h = 0; h < sw.hosts.size(); h++) begin
      header_t header;
      header = sw.header_for(sw.hosts[h], 8'(2 + rng.below(254)), 16'(h), rng);
      script[h % LANES].push_back(header);
    end
    drain();
    $display("adjacency_load: %0d of %0d words used (%0d%%), %0d moves, %0d inserts failed, %0d hosts found",
             placed, ADJ_WAYS * 256, placed * 100 / (ADJ_WAYS * 256), moves, failures, host_hits - hits_before);
    if (host_hits - hits_before != placed) fail($sformatf("%0d of %0d placed sw.hosts found", host_hits - hits_before, placed));
    if (moves == 0) fail("no insert needed a move, so relocation went untested");
  endtask

  // One key in several ways or pairs, each copy with its own MAC. The copies
  // come and go in Gray code order, so every set of holders is looked up
  // once, and the lowest holder must answer. Odd holders miss in the MAC-VRF
  // table, with no_flood 0 and 1, so that revision A1 shows which no_flood
  // bit was read.
  task automatic check_lowest_holder(bit ipv6);
    host_t host;
    int h;
    int units;
    int attempts;
    bit free;
    int copies[ADJ_WAYS];
    logic [ADJ_WAYS-1:0] present;

    units = ipv6 ? ADJ_WAYS / 2 : ADJ_WAYS;
    attempts = 0;
    do begin
      host = sw.random_host(ipv6, sw.valid_subnets[0], -1);
      host.installed = 0;
      h = sw.add_host(host);
      sw.clear_words(h, h);
      free = 1;
      for (int way = 0; way < ADJ_WAYS; way++) if (!tables.word_free(way, sw.host_index(host, way))) free = 0;
      attempts++;
      if (attempts > 50) fail("bench fault: no key with a free word in every way");
    end while (!free);

    for (int unit = 0; unit < units; unit++) begin
      host_t copy;
      copy = host;
      copy.mac = {8'h02, 40'(rng.next64())};
      copy.no_flood = (unit / 2) % 2;
      copy.mac_entry = unit % 2 == 0;
      copies[unit] = sw.add_host(copy);
      sw.install_bucket(copies[unit]);
    end

    present = '0;
    for (int step = 1; step < (1 << units); step++) begin
      int unit;
      int lowest;
      bit agree;
      descriptor_t outcome;
      logic [ADJ_WAYS-1:0] holders;
      holders = ADJ_WAYS'(step ^ (step >> 1));
      unit = $clog2(int'(holders ^ present));
      present = holders;
      if (ipv6) begin
        void'(sw.write_pair(unit, sw.host_index(host, 2 * unit),
                            present[unit] ? sw.even_word(sw.hosts[copies[unit]]) : '0,
                            present[unit] ? sw.odd_word(sw.hosts[copies[unit]]) : '0));
      end else begin
        void'(sw.write_word(unit, sw.host_index(host, unit), present[unit] ? sw.ipv4_word(sw.hosts[copies[unit]]) : '0));
      end
      axi_sync();

      probe_all_lanes(sw.header_for(host, 8'(2 + step), 16'(step), rng), agree, outcome);
      lowest = 0;
      while (!present[lowest]) lowest++;
      if (!agree) fail("the lanes disagree on a key held in several ways");
      if (outcome[175:128] !== sw.hosts[copies[lowest]].mac) begin
        fail($sformatf("%s key held by %s %b answered with MAC %h, the lowest holder's is %h", ipv6 ? "IPv6" : "IPv4",
                       ipv6 ? "pairs" : "ways", present, outcome[175:128], sw.hosts[copies[lowest]].mac));
      end
    end
  endtask

  task automatic run_actions();
    header_t headers[$];
    int local4;
    int remote6;
    int flood4;
    int multi4;
    int multi6;
    logic [15:0] checksums[8];
    logic [7:0] ttls[4];

    sw.setup_subnets(2, 1);
    for (int i = 0; i < 6; i++) begin
      host_t host;
      host = sw.random_host(i >= 3, sw.valid_subnets[i % 2], -1);
      host.remote = i % 3 == 1;
      host.mac_entry = i % 3 != 2;
      host.no_flood = i % 2;
      void'(sw.add_host(host));
    end
    local4 = 0;
    remote6 = 4;
    flood4 = 2;
    // misses in the adjacency table, hosts of the invalid subnet, a flood host with no_flood set
    for (int i = 0; i < 2; i++) begin
      host_t host;
      host = sw.random_host(i, sw.valid_subnets[0], -1);
      host.installed = 0;
      void'(sw.add_host(host));
    end
    for (int i = 0; i < 2; i++) void'(sw.add_host(sw.random_host(i, sw.invalid_subnets[0], -1)));
    begin
      host_t host;
      host = sw.random_host(0, sw.valid_subnets[1], -1);
      host.mac_entry = 0;
      host.no_flood = 1;
      void'(sw.add_host(host));
    end
    multi4 = sw.add_host(sw.random_host(0, sw.valid_subnets[0], -1));
    multi6 = sw.add_host(sw.random_host(1, sw.valid_subnets[0], -1));
    sw.prepare_hosts(0, sw.hosts.size() - 1);

    // a host in a second way and a second pair with another MAC, where the lowest way or pair wins
    begin
      host_t twin;
      int twin_index;
      twin = sw.hosts[multi4];
      twin.mac = ~twin.mac;
      twin_index = sw.add_host(twin);
      sw.install_bucket(twin_index);
      for (int way = 0; way < ADJ_WAYS; way++) begin
        if (way != sw.hosts[multi4].slot && tables.word_free(way, sw.host_index(twin, way))) begin
          void'(sw.write_word(way, sw.host_index(twin, way), sw.ipv4_word(twin)));
          break;
        end
      end
      twin = sw.hosts[multi6];
      twin.mac = ~twin.mac;
      twin_index = sw.add_host(twin);
      sw.install_bucket(twin_index);
      for (int pair = 0; pair < ADJ_WAYS / 2; pair++) begin
        if (pair != sw.hosts[multi6].slot) void'(sw.write_pair(pair, sw.host_index(twin, 2 * pair), sw.even_word(twin), sw.odd_word(twin)));
      end
    end

    // words that must not hit: an IPv4 address in an IPv6 word, another subnet, an odd word not valid
    begin
      host_t host;
      int h;
      logic [127:0] word;
      host = sw.random_host(0, sw.valid_subnets[0], -1);
      host.installed = 0;
      h = sw.add_host(host);
      sw.clear_words(h, h);
      word = sw.ipv4_word(host);
      word[126] = 1;
      void'(sw.write_word(0, sw.host_index(host, 0), word));
      host = sw.random_host(0, sw.valid_subnets[0], -1);
      host.installed = 0;
      h = sw.add_host(host);
      sw.clear_words(h, h);
      word = sw.ipv4_word(host);
      word[124:117] = sw.valid_subnets[1];
      void'(sw.write_word(1, sw.host_index(host, 1), word));
      host = sw.random_host(1, sw.valid_subnets[0], -1);
      host.installed = 0;
      h = sw.add_host(host);
      sw.clear_words(h, h);
      word = sw.odd_word(host);
      word[127] = 0;
      void'(sw.write_pair(0, sw.host_index(host, 0), sw.even_word(host), word));
    end

    // MAC-VRF buckets: both entries hit, the second entry alone hits, and a key with another L2VNI
    begin
      host_t host;
      int h;
      logic [10:0] hash;
      logic [255:0] value;
      host = sw.random_host(0, sw.valid_subnets[0], -1);
      h = sw.add_host(host);
      sw.clear_words(h, h);
      sw.install_adjacency(h);
      hash = sw.host_hash(host);
      value[127:0] = make_mac_entry(1, 0, sw.subnet_l2vni(host.subnet), host.mac, rng.next32(), 22'(rng.next32()));
      value[255:128] = make_mac_entry(1, 1, sw.subnet_l2vni(host.subnet), host.mac, rng.next32(), 22'(rng.next32()));
      void'(sw.write_bucket(hash[2:0], hash[10:3], value));
      host = sw.random_host(1, sw.valid_subnets[1], -1);
      h = sw.add_host(host);
      sw.clear_words(h, h);
      sw.install_adjacency(h);
      hash = sw.host_hash(host);
      value[127:0] = make_mac_entry(1, 1, ~sw.subnet_l2vni(host.subnet), host.mac, rng.next32(), 22'(rng.next32()));
      value[255:128] = make_mac_entry(1, 1, sw.subnet_l2vni(host.subnet), host.mac, rng.next32(), 22'(rng.next32()));
      void'(sw.write_bucket(hash[2:0], hash[10:3], value));
      host = sw.random_host(0, sw.valid_subnets[1], -1);
      h = sw.add_host(host);
      sw.clear_words(h, h);
      sw.install_adjacency(h);
      hash = sw.host_hash(host);
      value[127:0] = make_mac_entry(1, 0, sw.subnet_l2vni(host.subnet) ^ 24'h1, host.mac, rng.next32(), 22'(rng.next32()));
      value[255:128] = make_mac_entry(0, 1, sw.subnet_l2vni(host.subnet), host.mac, rng.next32(), 22'(rng.next32()));
      void'(sw.write_bucket(hash[2:0], hash[10:3], value));
    end

    // every host at every TTL edge, then the checksum edges on forwarded IPv4
    ttls = '{8'd0, 8'd1, 8'd2, 8'd255};
    foreach (sw.hosts[h]) foreach (ttls[t]) headers.push_back(sw.header_for(sw.hosts[h], ttls[t], 16'(rng.next32()), rng));
    checksums = '{16'hffff, 16'h0000, 16'hfeff, 16'h0100, 16'h0001, 16'hfffe, 16'h8000, 16'h7fff};
    foreach (checksums[c]) begin
      headers.push_back(sw.header_for(sw.hosts[local4], 8'd64, checksums[c], rng));
      headers.push_back(sw.header_for(sw.hosts[flood4], 8'd2, checksums[c], rng));
      headers.push_back(sw.header_for(sw.hosts[remote6], 8'd255, checksums[c], rng));
    end
    axi_sync();
    traffic_on = 1;
    foreach (headers[i]) script[i % LANES].push_back(headers[i]);
    drain();

    // adjacency misses with GLEAN_TRAP 0, then 1 again
    void'(sw.post_write(REG_CONFIG, 32'h0));
    axi_sync();
    foreach (headers[i]) script[(i + 1) % LANES].push_back(headers[i]);
    drain();
    void'(sw.post_write(REG_CONFIG, 32'h1));
    axi_sync();
    foreach (headers[i]) script[(i + 2) % LANES].push_back(headers[i]);
    drain();
    wait_cycles(12);
    sw.status_read_all();

    // several holders of one key
    check_lowest_holder(0);
    check_lowest_holder(1);

    // GLEAN_TRAP changed while adjacency misses stream through every lane
    for (int lane = 0; lane < LANES; lane++) for (int h = 0; h < sw.hosts.size(); h++) pool[lane].push_back(h);
    start_traffic(100, 100);
    for (int i = 0; i < 8; i++) begin
      void'(sw.post_write(REG_CONFIG, 32'(i % 2)));
      axi_sync();
      wait_cycles(rng.below(20));
    end
  endtask

  task automatic run_axi_regs();
    logic [31:0] value;
    logic [11:0] unmapped[12];
    int h;
    int absent;
    int dropped_host;
    int ticket;

    void'(sw.post_read(REG_ID));
    void'(sw.post_read(REG_CONFIG));
    void'(sw.post_write(REG_CONFIG, 32'hffff_fffe));
    void'(sw.post_read(REG_CONFIG));
    void'(sw.post_write(REG_CONFIG, 32'hffff_ffff));
    void'(sw.post_read(REG_CONFIG));
    void'(sw.post_read(REG_COMMIT));

    // AW and W in every order, with the responses held back at random
    for (int i = 0; i < 8; i++) void'(sw.post_write(REG_STAGE + 12'(4 * i), rng.next32()));
    for (int i = 0; i < 24; i++) begin
      void'(sw.post_write(REG_STAGE + 12'(4 * (i % 8)), rng.next32(), 4'hf, i % 3, 1 + rng.below(3), rng.below(3)));
      void'(sw.post_read(REG_STAGE + 12'(4 * ((i + 5) % 8)), rng.below(3)));
    end
    for (int i = 0; i < 8; i++) begin
      void'(sw.post_write(REG_STAGE + 12'(4 * i), rng.next32()));
      void'(sw.post_read(REG_STAGE + 12'(4 * i)));
    end
    for (int i = 0; i < 4; i++) begin
      ticket = sw.post(1, 1, REG_STAGE + 12'(4 * i), rng.next32(), 4'hf, 0, 0, 0);
      axi_sync();
      if (sw.read_results[ticket].answered <= sw.write_results[ticket].accepted) begin
        fail("a read presented with a write was answered before the write was taken");
      end
    end

    // errors change nothing
    for (int strobe = 0; strobe < 15; strobe++) begin
      void'(sw.post_write(REG_STAGE + 12'(4 * (strobe % 8)), rng.next32(), 4'(strobe)));
      void'(sw.post_read(REG_STAGE + 12'(4 * (strobe % 8))));
      void'(sw.post_write(REG_CONFIG, 32'h0, 4'(strobe)));
      void'(sw.post_read(REG_CONFIG));
    end
    void'(sw.post_write(REG_ID, 32'h0));
    void'(sw.post_read(REG_ID));
    unmapped = '{12'h00c, 12'h010, 12'h01c, 12'h050, 12'h07c, 12'h100, 12'h800, 12'hffc, 12'h001, 12'h006, 12'h023,
                 12'h042};
    foreach (unmapped[a]) begin
      void'(sw.post_write(unmapped[a], rng.next32(), 4'hf, a % 3, 1));
      void'(sw.post_read(unmapped[a]));
    end
    sw.forget_stage();

    // commits with SELECT out of range, or a partial strobe, leave the host in place
    sw.setup_subnets(2, 1);
    h = sw.add_host(sw.random_host(0, sw.valid_subnets[0], -1));
    absent = sw.add_host(sw.random_host(0, sw.valid_subnets[0], -1));
    sw.hosts[absent].installed = 0;
    dropped_host = sw.add_host(sw.random_host(0, sw.invalid_subnets[0], -1));
    sw.prepare_hosts(0, sw.hosts.size() - 1);
    sw.stage('0, 8);
    for (int select = ADJ_WAYS; select < 8; select++) begin
      void'(sw.post_write(REG_COMMIT, make_commit(2'd1, select, sw.host_index(sw.hosts[h], sw.hosts[h].slot))));
    end
    for (int select = ADJ_WAYS / 2; select < 8; select++) begin
      void'(sw.post_write(REG_COMMIT, make_commit(2'd2, select, sw.host_index(sw.hosts[h], sw.hosts[h].slot))));
    end
    void'(sw.post_write(REG_COMMIT, make_commit(2'd1, sw.hosts[h].slot, sw.host_index(sw.hosts[h], sw.hosts[h].slot)), 4'h7));
    axi_sync();
    traffic_on = 1;
    script[0].push_back(sw.header_for(sw.hosts[h], 8'd64, 16'h1234, rng));
    drain();
    if (last_descriptor[0][175:128] !== sw.hosts[h].mac) fail("a refused commit removed the host");

    // status: each lane sees its own set of events
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0 || lane == 3) script[lane].push_back(sw.header_for(sw.hosts[h], 8'd1, 16'(lane), rng));
      if (lane == 1 || lane == 3) script[lane].push_back(sw.header_for(sw.hosts[absent], 8'd9, 16'(lane), rng));
      if (lane == 2 || lane == 3) script[lane].push_back(sw.header_for(sw.hosts[dropped_host], 8'd9, 16'(lane), rng));
    end
    drain();
    wait_cycles(12);
    sw.status_read_all();
    void'(sw.post_write(REG_STATUS + 12'h4, 32'h2));
    sw.status_read_all();
    void'(sw.post_write(REG_STATUS + 12'h0, 32'h0));
    void'(sw.post_write(REG_STATUS + 12'h8, 32'hf, 4'h1));
    sw.status_read_all();
    void'(sw.post_write(REG_STATUS + 12'hc, 32'hffff_ffff));
    sw.status_read_all();
    axi_sync();

    // every bit of every lane set, then writes elsewhere, then one bit of one lane cleared at a time
    for (int lane = 0; lane < LANES; lane++) begin
      script[lane].push_back(sw.header_for(sw.hosts[h], 8'd0, 16'(lane), rng));
      script[lane].push_back(sw.header_for(sw.hosts[absent], 8'd200, 16'(lane), rng));
      script[lane].push_back(sw.header_for(sw.hosts[dropped_host], 8'd2, 16'(lane), rng));
    end
    drain();
    wait_cycles(12);
    for (int i = 0; i < 8; i++) void'(sw.post_write(REG_STAGE + 12'(4 * i), 32'hffff_ffff));
    void'(sw.post_write(REG_CONFIG, 32'hffff_ffff));
    for (int lane = 0; lane < LANES; lane++) void'(sw.post_write(REG_STATUS + 12'(4 * lane), 32'hffff_ffff, 4'h7));
    void'(sw.post_write(REG_COMMIT, make_commit(2'd1, 7, 8'hff)));
    void'(sw.post_write(REG_ID, 32'hffff_ffff));
    void'(sw.post_write(12'h0c4, 32'hffff_ffff));
    sw.forget_stage();
    sw.status_read_all();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        void'(sw.post_write(REG_STATUS + 12'(4 * lane), 32'hffff_fff0 | (32'h1 << bit_index)));
        sw.status_read_all();
      end
    end
    axi_sync();

    // a clear that meets a stream of events leaves the bit set
    pool[2].push_back(h);
    trap_percent[2] = 100;
    offer_percent[2] = 100;
    wait_cycles(40);
    for (int i = 0; i < 6; i++) begin
      void'(sw.post_write(REG_STATUS + 12'h8, 32'h1));
      axi_sync();
      wait_cycles(30);
      read_register(REG_STATUS + 12'h8, value);
      if (value[0] !== 1'b1) fail("TTL_SEEN of lane 2 is clear under a stream of TTL traps");
    end
    drain();
  endtask

  task automatic run_reset_core();
    int late;
    int ticket;
    int way;
    longint resets_then;
    longint counts_then[LANES];

    sw.setup_subnets(4, 0);
    lane_local_hosts(10, 0);
    late = sw.add_host(sw.host_in_bank(0, sw.any_valid_subnet(), 0));
    sw.hosts[late].installed = 0;
    sw.clear_words(late, late);
    sw.install_bucket(late);
    axi_sync();

    // status bits set before the reset
    for (int lane = 0; lane < LANES; lane++) script[lane].push_back(sw.header_for(sw.hosts[pool[lane][0]], 8'd0, 16'h0, rng));
    traffic_on = 1;
    drain();
    wait_cycles(12);
    sw.status_read_all();
    void'(sw.post_write(REG_CONFIG, 32'h0));
    axi_sync();

    // a reset in mid-traffic, with a commit taken just before it
    start_traffic(100, 100);
    wait_cycles(100);
    way = 0;
    while (!tables.word_free(way, sw.host_index(sw.hosts[late], way))) way++;
    ticket = sw.write_word(way, sw.host_index(sw.hosts[late], way), sw.ipv4_word(sw.hosts[late]));
    sw.hosts[late].slot = way;
    while (axi_taken_ticket < ticket) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(6);
    @(negedge core_clk);
    core_rst_n = 1;
    axi_sync();
    if (sw.write_results[ticket].answered <= core_high_edge) begin
      $display("note: the commit taken before the reset was answered at edge %0d, before the release at %0d",
               sw.write_results[ticket].answered, core_high_edge);
    end
    sw.hosts[late].installed = 1;
    pool[0].push_back(late);
    wait_cycles(8);
    check_full_rate(300, "after the core reset");
    void'(sw.post_read(REG_CONFIG));
    sw.status_read_all();
    axi_sync();

    // a reset while the AXI slave is busy with accesses of its own
    void'(sw.post_write(REG_CONFIG, 32'h0));
    background_stop = 0;
    background_done = 0;
    fork
      begin
        while (!background_stop) begin
          int word;
          word = 4 + rng.below(4);
          void'(sw.post_write(REG_STAGE + 12'(4 * word), rng.next32(), 4'hf, rng.below(3), 1));
          void'(sw.post_read(REG_STAGE + 12'(4 * word)));
          axi_sync();
        end
        background_done = 1;
      end
    join_none
    wait_cycles(41);
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(5);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_cycles(40);
    background_stop = 1;
    wait (background_done);
    sw.forget_stage();
    check_full_rate(200, "after a reset with AXI traffic");
    void'(sw.post_read(REG_CONFIG));

    // a glitch between two edges is never sampled
    void'(sw.post_write(REG_CONFIG, 32'h0));
    axi_sync();
    resets_then = core_resets_taken;
    @(posedge core_clk);
    #(period_ns * 0.1);
    core_rst_n = 0;
    #(period_ns * 0.25);
    core_rst_n = 1;
    wait_cycles(20);
    if (core_resets_taken != resets_then) fail("a glitch between two edges reset the core domain");
    void'(sw.post_read(REG_CONFIG));
    axi_sync();

    // a pulse shorter than one cycle across one edge resets all or nothing
    @(negedge core_clk);
    #(period_ns * 0.25);
    core_rst_n = 0;
    @(posedge core_clk);
    #(period_ns * 0.1);
    core_rst_n = 1;
    wait_cycles(20);
    void'(sw.post_read(REG_CONFIG));
    axi_sync();
    check_full_rate(200, "after a short core reset pulse");

    // Test mode with scan_en at 0 takes the resets from the pins. Entering it
    // with core_rst_n high resets nothing, so lanes 0 and 2 keep their held
    // descriptors while lanes 1 and 3 flow, and a core reset then acts two
    // edges sooner than through the synchronizer.
    void'(sw.post_write(REG_CONFIG, 32'h0));
    axi_sync();
    start_traffic(100, 100);
    ready_percent[0] = 0;
    ready_percent[2] = 0;
    wait_cycles(40);
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) counts_then[lane] = sent_count[lane];
    test_mode = 1;
    wait_cycles(30);
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane % 2 == 0 && desc_valid[lane] !== 1'b1) fail($sformatf("lane %0d dropped its held descriptor in test mode", lane));
      if (lane % 2 == 1 && sent_count[lane] - counts_then[lane] < 25) begin
        fail($sformatf("lane %0d sent %0d descriptors in 30 cycles after entering test mode", lane,
                       sent_count[lane] - counts_then[lane]));
      end
    end
    resets_then = core_resets_taken;
    core_rst_n = 0;
    wait_cycles(5);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_cycles(20);
    if (core_resets_taken != resets_then + 1) fail("a core reset in test mode was not taken");
    @(negedge core_clk);
    test_mode = 0;
    ready_percent[0] = 100;
    ready_percent[2] = 100;
    wait_cycles(20);
    check_full_rate(200, "after a core reset in test mode");
    void'(sw.post_read(REG_CONFIG));
    sw.status_read_all();
    axi_sync();
  endtask

  task automatic run_reset_axi();
    int late;
    int ticket;
    int way;
    logic [7:0] index;
    longint counts_then[LANES];
    header_t header;
    bit agree;
    bit applied;
    descriptor_t outcome;

    sw.setup_subnets(4, 0);
    lane_local_hosts(10, 0);
    late = sw.add_host(sw.host_in_bank(0, sw.any_valid_subnet(), 4));
    sw.hosts[late].installed = 0;
    sw.clear_words(late, late);
    sw.install_bucket(late);
    void'(sw.post_write(REG_CONFIG, 32'h0));
    axi_sync();
    script[1].push_back(sw.header_for(sw.hosts[pool[1][0]], 8'd1, 16'h0, rng));
    traffic_on = 1;
    drain();
    wait_cycles(12);
    void'(sw.post_read(REG_STATUS + 12'h4));

    // lane 2 is held with the new host's header inside while its word is committed
    way = 0;
    while (!tables.word_free(way, sw.host_index(sw.hosts[late], way))) way++;
    index = sw.host_index(sw.hosts[late], way);
    sw.stage({128'b0, sw.ipv4_word(sw.hosts[late])}, 4);
    axi_sync();
    script[2].push_back(sw.header_for(sw.hosts[late], 8'd64, 16'h5555, rng));
    start_traffic(100, 100);
    ready_percent[2] = 0;
    wait_cycles(60);
    if (hdr_ready[2] !== 1'b0) fail("lane 2 still takes headers with desc_ready held low");

    ticket = sw.commit(2'd1, way, index);
    while (axi_taken_ticket < ticket) @(posedge core_clk);
    @(negedge core_clk);
    axi_aborting = 1;
    axi_rst_n = 0;
    axi_sync();
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) counts_then[lane] = accepted_count[lane];
    wait_cycles(12);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 2 && accepted_count[lane] == counts_then[lane]) begin
        fail($sformatf("lane %0d stopped during the AXI reset", lane));
      end
    end
    @(negedge core_clk);
    axi_rst_n = 1;
    axi_aborting = 0;
    sw.forget_stage();

    // the first access after release
    read_check_first(REG_CONFIG);
    void'(sw.post_read(REG_STATUS + 12'h4));
    void'(sw.post_read(REG_STAGE));
    tables.word[way][index] = sw.ipv4_word(sw.hosts[late]);
    sw.hosts[late].installed = 1;
    ready_percent[2] = 100;
    axi_sync();
    drain();

    // all four lanes agree on the host, whether or not the commit reached them
    header = sw.header_for(sw.hosts[late], 8'd64, 16'h6666, rng);
    probe_all_lanes(header, agree, outcome);
    if (!agree) fail("the lanes disagree on a host committed across an AXI reset");
    applied = outcome[175:128] == sw.hosts[late].mac;
    if (sw.write_results[ticket].dropped) begin
      if (applied) $display("reset_axi: the commit cut by the AXI reset reached the lanes");
      else $display("reset_axi: the commit cut by the AXI reset did not reach the lanes");
      model.resolve_effect(sw.write_results[ticket].write_id, applied, cycle);
      if (!applied) void'(sw.write_word(way, index, sw.ipv4_word(sw.hosts[late])));
      axi_sync();
    end else begin
      $display("reset_axi: the commit was answered before the AXI reset");
    end
    probe_all_lanes(header, agree, outcome);
    if (!agree || outcome[175:128] != sw.hosts[late].mac) fail("the host is not found at every lane after its commit");

    // a write as the first access after a second AXI reset
    start_traffic(100, 100);
    @(negedge core_clk);
    axi_aborting = 1;
    axi_rst_n = 0;
    wait_cycles(10);
    @(negedge core_clk);
    axi_rst_n = 1;
    axi_aborting = 0;
    ticket = sw.post_write(REG_STAGE + 12'h14, 32'h1234_5678);
    axi_sync();
    if (sw.write_results[ticket].accepted != axi_high_edge + 6) begin
      fail($sformatf("write taken at AXI edge B+%0d, expected B+3", (sw.write_results[ticket].accepted - axi_high_edge) / 2));
    end
    void'(sw.post_read(REG_STAGE + 12'h14));
    void'(sw.post_read(REG_CONFIG));
    axi_sync();
    sw.forget_stage();
  endtask

  task automatic read_check_first(logic [11:0] address);
    int ticket;
    ticket = sw.post_read(address);
    axi_sync();
    if (sw.read_results[ticket].accepted != axi_high_edge + 6) begin
      fail($sformatf("read address taken at AXI edge B+%0d, expected B+3", (sw.read_results[ticket].accepted - axi_high_edge) / 2));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 400000;
    trace = $test$plusargs("trace");
    model = new($test$plusargs("revision=a1"));
    rng = new(seed);
    sw = new(rng);
    tables = sw.tables;
    for (int lane = 0; lane < LANES; lane++) lane_rng[lane] = new(seed * 7919 + lane + 1);
    sw.forget_stage();
    $display("run %s seed %0d", test_name, seed);

    // both resets from time 0, released in mid-cycle
    core_rst_n = 0;
    axi_rst_n = 0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    wait (checks_on);
    wait_cycles(8);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "axi_regs": run_axi_regs();
      "table_writes": run_table_writes();
      "backpressure": run_backpressure();
      "adjacency_load": run_adjacency_load();
      "actions": run_actions();
      "bank_conflict": run_bank_conflict();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    drain();
    if (model.unknown_reads != 0) fail($sformatf("bench fault: %0d reads of never written entries", model.unknown_reads));
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d headers, %0d descriptors", lane, accepted_count[lane], sent_count[lane]);
    end
    $display("latency %0d to %0d cycles, %0d lookups with more than one allowed result", latency_min, latency_max,
             ambiguous_lookups);
    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
