module irb_lane_tb;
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

  // ports
  logic core_clk;
  logic rst_n;
  logic hdr_valid;
  logic hdr_ready;
  header_t hdr_data;
  logic desc_valid;
  logic desc_ready;
  descriptor_t desc_data;
  logic mreq_valid;
  logic [2:0] mreq_bank;
  logic [7:0] mreq_index;
  logic [71:0] mreq_key;
  logic mreq_flags;
  logic mreq_credit;
  logic mrsp_valid;
  logic [1:0] mrsp_action;
  logic [31:0] mrsp_egress;
  logic mrsp_flags;
  logic cfg_wr_valid;
  logic [1:0] cfg_wr_table;
  logic [1:0] cfg_wr_way;
  logic [7:0] cfg_wr_index;
  logic [255:0] cfg_wr_data;
  logic cfg_glean_trap;
  logic cfg_status_we;
  logic [3:0] cfg_status_wdata;
  logic [3:0] cfg_status;
  logic [9:0] scan_out;

  irb_lane dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (10'b0),
    .scan_out         (scan_out),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_data         (hdr_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .mreq_valid       (mreq_valid),
    .mreq_bank        (mreq_bank),
    .mreq_index       (mreq_index),
    .mreq_key         (mreq_key),
    .mreq_flags       (mreq_flags),
    .mreq_credit      (mreq_credit),
    .mrsp_valid       (mrsp_valid),
    .mrsp_action      (mrsp_action),
    .mrsp_egress      (mrsp_egress),
    .mrsp_flags       (mrsp_flags),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_table     (cfg_wr_table),
    .cfg_wr_way       (cfg_wr_way),
    .cfg_wr_index     (cfg_wr_index),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_glean_trap   (cfg_glean_trap),
    .cfg_status_we    (cfg_status_we),
    .cfg_status_wdata (cfg_status_wdata),
    .cfg_status       (cfg_status)
  );

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    core_clk = 0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      core_clk = 1;
      #((period_ps / 2) / 1000.0);
      core_clk = 0;
    end
  end

  // read in the active region, `cycle` is the number of the current edge
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  irb_model model;
  table_software sw;
  bench_random rng;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL %s: %s (edge %0d, %.3f ns, seed %0d)", test_name, reason, cycle, $realtime, seed);
    failed = 1;
    $finish(0);
  endfunction

  // The bench stands in for the top: it broadcasts table writes, answers
  // every MAC-VRF request from its own copy of the buckets and returns the
  // credit as a bank grant would, a grant being late at random as after a
  // lost arbitration.
  typedef struct {
    longint grant;
    logic [1:0] action;
    logic [31:0] egress;
    logic flag;
  } grant_t;

  grant_t grants[$];
  longint last_grant;
  logic [255:0] stage;

  // traffic and scoreboard
  int pool[$];
  header_t script[$];
  int offer_percent;
  int ready_percent;
  bit traffic_on;
  bit checks_on;
  pending_t expected[$];
  logic request_flags[$];
  longint accepted_count;
  longint sent_count;
  longint requests_checked;
  longint quiet_edges;

  function automatic void answer(logic [2:0] bank, logic [7:0] index, logic [71:0] key, logic flag);
    grant_t grant;
    logic [255:0] value;
    int found;
    value = sw.tables.bucket_written[bank][index] ? sw.tables.bucket[bank][index] : '0;
    found = -1;
    for (int e = 1; e >= 0; e--) begin
      if (value[128 * e + 127] && value[128 * e + 54 +: 72] === key) found = e;
    end
    if (found >= 0) begin
      grant.action = value[128 * found + 126] ? 2'd1 : 2'd0;
      grant.egress = value[128 * found + 22 +: 32];
    end else begin
      grant.action = model.revision_a1 && flag ? 2'd3 : 2'd2;
      grant.egress = '0;
    end
    grant.flag = flag;
    grant.grant = (cycle + 1 > last_grant + 1 ? cycle + 1 : last_grant + 1) + (rng.percent(15) ? rng.below(4) : 0);
    last_grant = grant.grant;
    grants.push_back(grant);
  endfunction

  function automatic void descriptor_sent(descriptor_t actual);
    pending_t item;
    outcome_queue_t outcomes;
    bit unknown;
    int match;
    int flag_match;
    if (expected.size() == 0) begin
      fail($sformatf("a descriptor with no header: %s", describe(actual)));
      return;
    end
    item = expected.pop_front();
    outcomes = model.lookup(item.header, item.accepted, cycle, unknown);
    if (unknown) begin
      fail($sformatf("bench fault: header %s reads a table entry that was never written", describe_header(item.header)));
      return;
    end

    // the request's flag must be the no_flood bit of the entry that hit
    match = -1;
    flag_match = -1;
    foreach (outcomes[i]) begin
      if (outcomes[i].descriptor === actual) begin
        match = i;
        if (!outcomes[i].request || (request_flags.size() > 0 && request_flags[0] === outcomes[i].no_flood)) begin
          flag_match = i;
          break;
        end
      end
    end
    if (match < 0) begin
      $display("header %s accepted at edge %0d", describe_header(item.header), item.accepted);
      $display("  sent     %s", describe(actual));
      foreach (outcomes[i]) $display("  expected %s", describe(outcomes[i].descriptor));
      fail("descriptor differs from the model");
      return;
    end
    if (flag_match < 0) begin
      $display("header %s accepted at edge %0d", describe_header(item.header), item.accepted);
      if (request_flags.size() == 0) begin
        fail("no MAC-VRF request for a header that hit");
      end else begin
        fail($sformatf("MAC-VRF request with flag %b, the adjacency entry's no_flood is %b", request_flags[0],
                       outcomes[match].no_flood));
      end
      return;
    end
    if (outcomes[flag_match].request) begin
      void'(request_flags.pop_front());
      requests_checked++;
    end
    model.record_events(0, outcomes[flag_match].events, item.accepted, cycle);
    sent_count++;
  endfunction

  always @(posedge core_clk) begin
    if (checks_on) begin
      if ($isunknown({hdr_ready, desc_valid, mreq_valid})) fail("a handshake output is unknown");
      if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
        pending_t item;
        item.header = hdr_data;
        item.accepted = cycle;
        expected.push_back(item);
        accepted_count++;
      end
      if (mreq_valid === 1'b1) begin
        request_flags.push_back(mreq_flags);
        answer(mreq_bank, mreq_index, mreq_key, mreq_flags);
      end
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        descriptor_sent(desc_data);
        quiet_edges = 0;
      end else if (expected.size() > 0) begin
        quiet_edges++;
        if (quiet_edges > 2000) fail($sformatf("watchdog: %0d headers and no descriptor for 2000 cycles", expected.size()));
      end
    end
    if (cycle > cycle_limit) fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));

    // credit one edge after the grant, response one edge later
    mreq_credit <= 1'b0;
    foreach (grants[g]) if (grants[g].grant == cycle) mreq_credit <= 1'b1;
    mrsp_valid <= 1'b0;
    if (grants.size() > 0 && grants[0].grant + 1 == cycle) begin
      mrsp_valid <= 1'b1;
      mrsp_action <= grants[0].action;
      mrsp_egress <= grants[0].egress;
      mrsp_flags <= grants[0].flag;
      void'(grants.pop_front());
    end

    // next header and ready
    if (hdr_valid === 1'b1 && hdr_ready !== 1'b1) begin
      // held until taken
    end else if (traffic_on && script.size() > 0) begin
      hdr_valid <= 1'b1;
      hdr_data <= script.pop_front();
    end else if (traffic_on && pool.size() > 0 && rng.percent(offer_percent)) begin
      logic [7:0] ttl;
      ttl = rng.percent(5) ? 8'(rng.below(2)) : 8'(2 + rng.below(254));
      hdr_valid <= 1'b1;
      hdr_data <= sw.header_for(sw.hosts[pool[rng.below(pool.size())]], ttl, 16'(rng.next32()), rng);
    end else begin
      hdr_valid <= 1'b0;
    end
    desc_ready <= rng.percent(ready_percent);
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Posted register writes are carried out as the top would: staging words
  // are kept here, and a commit of a lane table is broadcast on cfg_wr_* and
  // is complete two edges later. Bucket commits stay in the bench's copy.
  task automatic apply_writes();
    while (sw.requests.size() > 0) begin
      axi_request_t request;
      logic [1:0] resp;
      int write_id;
      request = sw.requests.pop_front();
      @(negedge core_clk);
      write_id = model.write(request.address, request.data, request.strobe, cycle, resp);
      if (request.address >= REG_STAGE && request.address < REG_STAGE + 12'h20) begin
        stage[32 * ((request.address - REG_STAGE) >> 2) +: 32] = request.data;
      end else if (request.address == REG_COMMIT && request.data[1:0] != 2'd3) begin
        cfg_wr_valid = 1'b1;
        cfg_wr_table = request.data[1:0];
        cfg_wr_way = request.data[5:4];
        cfg_wr_index = request.data[15:8];
        cfg_wr_data = stage;
        @(negedge core_clk);
        cfg_wr_valid = 1'b0;
        wait_cycles(3);
      end
      model.write_answered(write_id, cycle);
      sw.finished++;
    end
    @(negedge core_clk);
  endtask

  task automatic drain();
    int waited;
    offer_percent = 0;
    ready_percent = 100;
    waited = 0;
    while (hdr_valid === 1'b1 || script.size() > 0 || expected.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) fail("drain: headers still without descriptors after 5000 cycles");
    end
    wait_cycles(4);
  endtask

  // an IPv4 host in one given way, or an IPv6 host in one given pair
  function automatic int host_in_unit(bit ipv6, int unit, bit no_flood);
    host_t host;
    int h;
    int attempts;
    attempts = 0;
    forever begin
      host = sw.random_host(ipv6, sw.any_valid_subnet(), -1);
      host.no_flood = no_flood;
      host.mac_entry = rng.percent(70);
      host.installed = 0;
      h = sw.add_host(host);
      sw.clear_words(h, h);
      if (ipv6 && sw.tables.word_free(2 * unit, sw.host_index(host, 2 * unit)) &&
          sw.tables.word_free(2 * unit + 1, sw.host_index(host, 2 * unit))) begin
        void'(sw.write_pair(unit, sw.host_index(host, 2 * unit), sw.even_word(host), sw.odd_word(host)));
        break;
      end
      if (!ipv6 && sw.tables.word_free(unit, sw.host_index(host, unit))) begin
        void'(sw.write_word(unit, sw.host_index(host, unit), sw.ipv4_word(host)));
        break;
      end
      attempts++;
      if (attempts > 50) fail("bench fault: no free word for a host");
    end
    sw.hosts[h].installed = 1;
    sw.hosts[h].slot = unit;
    sw.install_bucket(h);
    return h;
  endfunction

  // One key held in two ways or both pairs, the lower with no_flood
  // `lower_flag` and the upper with the other value, or -1 where the upper
  // word is taken.
  function automatic int host_in_two_units(bit ipv6, int lower, int upper, bit lower_flag);
    int h;
    host_t copy;
    h = host_in_unit(ipv6, lower, lower_flag);
    copy = sw.hosts[h];
    copy.mac = {8'h02, 40'(rng.next64())};
    copy.no_flood = !lower_flag;
    if (ipv6) begin
      if (!sw.tables.word_free(2 * upper, sw.host_index(copy, 2 * upper)) ||
          !sw.tables.word_free(2 * upper + 1, sw.host_index(copy, 2 * upper))) return -1;
      void'(sw.write_pair(upper, sw.host_index(copy, 2 * upper), sw.even_word(copy), sw.odd_word(copy)));
    end else begin
      if (!sw.tables.word_free(upper, sw.host_index(copy, upper))) return -1;
      void'(sw.write_word(upper, sw.host_index(copy, upper), sw.ipv4_word(copy)));
    end
    return h;
  endfunction

  // Hosts in every way and pair with no_flood 0 and 1, keys held in two ways
  // with different no_flood bits, absent hosts, hosts of an invalid subnet
  // and TTL traps, looked up under random backpressure and grant delays.
  task automatic run_requests();
    int first;
    int h;
    sw.setup_subnets(3, 1);
    for (int round = 0; round < 2; round++) begin
      for (int way = 0; way < ADJ_WAYS; way++) begin
        for (int flag = 0; flag < 2; flag++) pool.push_back(host_in_unit(0, way, flag));
      end
      for (int pair = 0; pair < ADJ_WAYS / 2; pair++) begin
        for (int flag = 0; flag < 2; flag++) pool.push_back(host_in_unit(1, pair, flag));
      end
      for (int lower = 0; lower < ADJ_WAYS; lower++) begin
        for (int upper = lower + 1; upper < ADJ_WAYS; upper++) begin
          h = host_in_two_units(0, lower, upper, round);
          if (h >= 0) pool.push_back(h);
        end
      end
      h = host_in_two_units(1, 0, 1, round);
      if (h >= 0) pool.push_back(h);
    end
    first = sw.hosts.size();
    for (int i = 0; i < 12; i++) begin
      host_t host;
      host = sw.random_host(i % 3 == 2, i < 10 ? sw.any_valid_subnet() : sw.invalid_subnets[0], -1);
      host.installed = i < 8 || i >= 10;
      pool.push_back(sw.add_host(host));
    end
    sw.prepare_hosts(first, sw.hosts.size() - 1);
    apply_writes();

    // every host once in order, then at random
    foreach (pool[p]) script.push_back(sw.header_for(sw.hosts[pool[p]], 8'd64, 16'(p), rng));
    offer_percent = 90;
    ready_percent = 85;
    traffic_on = 1;
    wait_cycles(3000);
    offer_percent = 100;
    ready_percent = 100;
    wait_cycles(1000);
    drain();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "requests";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 100000;
    model = new($test$plusargs("revision=a1"));
    rng = new(seed);
    sw = new(rng);
    failed = 0;
    traffic_on = 0;
    checks_on = 0;
    offer_percent = 0;
    ready_percent = 100;
    accepted_count = 0;
    sent_count = 0;
    requests_checked = 0;
    quiet_edges = 0;
    last_grant = 0;
    hdr_valid = 0;
    hdr_data = '0;
    desc_ready = 0;
    mreq_credit = 0;
    mrsp_valid = 0;
    mrsp_action = '0;
    mrsp_egress = '0;
    mrsp_flags = 0;
    cfg_wr_valid = 0;
    cfg_wr_table = '0;
    cfg_wr_way = '0;
    cfg_wr_index = '0;
    cfg_wr_data = '0;
    cfg_glean_trap = 1;
    cfg_status_we = 0;
    cfg_status_wdata = '0;
    sw.forget_stage();
    $display("run %s seed %0d", test_name, seed);

    // the lane's reset comes from the top's reset pipeline, synchronous to the clock
    rst_n = 0;
    wait_cycles(8);
    @(negedge core_clk);
    rst_n = 1;
    wait_cycles(4);
    checks_on = 1;
    void'(sw.post_write(REG_CONFIG, 32'h1));

    case (test_name)
      "requests": run_requests();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    drain();
    if (model.unknown_reads != 0) fail($sformatf("bench fault: %0d reads of never written entries", model.unknown_reads));
    if (request_flags.size() > 0) fail($sformatf("%0d MAC-VRF requests for no header", request_flags.size()));
    if (grants.size() > 0) fail($sformatf("%0d MAC-VRF requests still unanswered", grants.size()));
    $display("%0d headers, %0d descriptors, %0d request flags checked against the model", accepted_count, sent_count,
             requests_checked);
    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
