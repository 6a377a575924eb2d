module irb_lane_ways_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import irb_model_pkg::*;
  import irb_bench_pkg::*;

  localparam int WAYS = irb_pkg::ADJ_WAYS;
  localparam int PAIRS = irb_pkg::ADJ_WAYS / 2;
  localparam int LANE_CREDITS = irb_pkg::CREDITS;

  // edges from acceptance to the descriptor and to the flag, with no stall and no table write
  localparam int LATENCY = 11;
  localparam int SET_EDGE = 4;

  // pending buffer and output skid buffer, filled behind a low desc_ready
  localparam int HELD_DESCRIPTORS = irb_pkg::PENDING_ENTRIES + 2;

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
    if (!failed) $display("BENCH FAIL %s: %s (edge %0d, seed %0d, %0d ways)", test_name, reason, cycle, seed, WAYS);
    failed = 1;
    $finish(0);
  endfunction

  // The bench stands in for the top. Every bucket is empty, so each request
  // is answered as a miss, with the trap action when its flag is set.
  typedef struct {
    longint grant;
    logic flag;
  } grant_t;

  grant_t grants[$];
  logic request_flags[$];
  int outstanding;
  logic [255:0] stage;

  // headers in flight, and the keys that the run looks up
  typedef struct {
    header_t header;
    longint accepted;
    bit timed;
  } lookup_t;

  lookup_t waiting[$];
  header_t script[$];
  int key_units[int];
  int offer_percent;
  bit ready_low;
  bit checking;
  string phase;

  // Expected flag, edge by edge. It is exact only while `timed` is set,
  // which the run clears around a stall.
  bit timed;
  bit flag_expected;
  bit clear_strobed;
  bit multi_at[longint];
  logic flag_before;
  longint first_taken;
  longint last_taken;
  longint accepted_count;
  longint sent_count;
  longint two_hit_headers;
  longint clears_written;
  longint flag_rises;
  longint flag_falls;

  function automatic void header_taken(header_t header);
    lookup_t item;
    outcome_queue_t outcomes;
    bit unknown;
    bit multi;
    item.header = header;
    item.accepted = cycle;
    item.timed = timed;
    waiting.push_back(item);
    accepted_count++;
    if (first_taken < 0) first_taken = cycle;
    last_taken = cycle;

    outcomes = model.lookup(header, cycle, cycle, unknown);
    if (unknown || outcomes.size() == 0) begin
      fail($sformatf("bench fault: header %s reads a table entry that was never written", describe_header(header)));
      return;
    end
    multi = outcomes[0].events[MULTI_HIT];
    foreach (outcomes[i]) if (outcomes[i].events[MULTI_HIT] != multi) fail("bench fault: a lookup with two possible hit counts");
    if (multi) two_hit_headers++;
    if (timed) multi_at[cycle] = multi;
  endfunction

  function automatic void descriptor_taken(descriptor_t actual);
    lookup_t item;
    outcome_queue_t outcomes;
    bit unknown;
    int match;
    if (waiting.size() == 0) begin
      fail($sformatf("a descriptor with no header: %s", describe(actual)));
      return;
    end
    item = waiting.pop_front();
    outcomes = model.lookup(item.header, item.accepted, cycle, unknown);
    match = -1;
    foreach (outcomes[i]) if (outcomes[i].descriptor === actual) match = i;
    if (match < 0) begin
      $display("header %s accepted at edge %0d", describe_header(item.header), item.accepted);
      $display("  sent     %s", describe(actual));
      foreach (outcomes[i]) $display("  expected %s", describe(outcomes[i].descriptor));
      fail("descriptor differs from the model");
      return;
    end

    // the request carries the no_flood bit of the lowest way or pair that hit
    if (outcomes[match].request) begin
      if (request_flags.size() == 0) fail("no MAC-VRF request for a header that hit");
      else if (request_flags.pop_front() !== outcomes[match].no_flood) fail("MAC-VRF request flag differs from the model");
    end
    if (item.timed && cycle - item.accepted != LATENCY) begin
      fail($sformatf("latency of %0d cycles without a stall, the interface gives %0d", cycle - item.accepted, LATENCY));
    end
    sent_count++;
  endfunction

  // transfers of the edge, the checks, then the values for the next edge
  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown({hdr_ready, desc_valid, mreq_valid, cfg_status})) fail("a handshake output or the status is unknown");
      if (timed && cfg_status[3] !== flag_expected) begin
        fail($sformatf("%s: multi-hit flag is %b after edge %0d, expected %b", phase, cfg_status[3], cycle - 1,
                       flag_expected));
      end
      if (flag_before === 1'b0 && cfg_status[3] === 1'b1) flag_rises++;
      if (flag_before === 1'b1 && cfg_status[3] === 1'b0) flag_falls++;
      flag_before = cfg_status[3];

      if (hdr_valid === 1'b1 && hdr_ready === 1'b1) header_taken(hdr_data);
      if (mreq_valid === 1'b1) begin
        grant_t grant;
        if (outstanding == LANE_CREDITS) fail("a MAC-VRF request with no credit");
        outstanding++;
        request_flags.push_back(mreq_flags);
        grant.grant = cycle + 1;
        grant.flag = mreq_flags;
        grants.push_back(grant);
      end
      if (mreq_credit === 1'b1) outstanding--;
      if (desc_valid === 1'b1 && desc_ready === 1'b1) descriptor_taken(desc_data);

      // a clear strobed at the previous edge acts at this one, and a set wins
      flag_expected = (flag_expected && !clear_strobed) || (multi_at.exists(cycle - SET_EDGE) && multi_at[cycle - SET_EDGE]);
      if (multi_at.exists(cycle - SET_EDGE)) multi_at.delete(cycle - SET_EDGE);
      clear_strobed = cfg_status_we === 1'b1 && cfg_status_wdata[3] === 1'b1;
    end
    if (cycle > cycle_limit) fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));

    // credit at the grant, response one edge later
    mreq_credit <= 1'b0;
    mrsp_valid <= 1'b0;
    foreach (grants[g]) if (grants[g].grant == cycle) mreq_credit <= 1'b1;
    if (grants.size() > 0 && grants[0].grant + 1 == cycle) begin
      mrsp_valid <= 1'b1;
      mrsp_action <= grants[0].flag ? 2'd3 : 2'd2;
      mrsp_egress <= '0;
      mrsp_flags <= grants[0].flag;
      void'(grants.pop_front());
    end

    // next header and ready
    if (hdr_valid !== 1'b1 || hdr_ready === 1'b1) begin
      if (script.size() > 0 && rng.percent(offer_percent)) begin
        hdr_valid <= 1'b1;
        hdr_data <= script.pop_front();
      end else begin
        hdr_valid <= 1'b0;
      end
    end
    desc_ready <= !ready_low;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Posted writes are carried out as the top would: staging words stay in
  // the bench, a lane table commit is broadcast on cfg_wr_* for one cycle,
  // and a bucket commit goes to the top's banks, which the bench holds empty.
  task automatic apply_writes();
    while (sw.requests.size() > 0) begin
      axi_request_t request;
      logic [1:0] resp;
      int write_id;
      request = sw.requests.pop_front();
      @(negedge core_clk);
      write_id = model.write(request.address, request.data, request.strobe, cycle, resp);
      if (resp != RESP_OKAY) fail($sformatf("bench fault: write of %h to %h refused", request.data, request.address));
      if (request.address >= REG_STAGE && request.address < REG_STAGE + 12'h20) begin
        stage[32 * ((request.address - REG_STAGE) >> 2) +: 32] = request.data;
      end else if (request.address == REG_CONFIG) begin
        cfg_glean_trap = request.data[0];
        wait_cycles(2);
      end else if (request.address == REG_COMMIT && request.data[1:0] != 2'd3) begin
        cfg_wr_valid = 1'b1;
        cfg_wr_table = request.data[1:0];
        cfg_wr_way = request.data[5:4];
        cfg_wr_index = request.data[15:8];
        cfg_wr_data = stage;
        @(negedge core_clk);
        cfg_wr_valid = 1'b0;
        cfg_wr_table = 2'(rng.next32());
        cfg_wr_data = {rng.bits128(), rng.bits128()};
        wait_cycles(3);
      end
      model.write_answered(write_id, cycle);
    end
    @(negedge core_clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (script.size() > 0 || hdr_valid === 1'b1 || waiting.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000) fail("drain: headers still without descriptors after 3000 cycles");
    end
    wait_cycles(4);
  endtask

  // one status write strobe with its data, then random data with no strobe
  task automatic status_write(logic [3:0] bits);
    @(negedge core_clk);
    cfg_status_we = 1'b1;
    cfg_status_wdata = bits;
    @(negedge core_clk);
    cfg_status_we = 1'b0;
    cfg_status_wdata = 4'(rng.next32());
    if (bits[3]) clears_written++;
  endtask

  task automatic expect_flag(bit value, string label);
    @(negedge core_clk);
    if (cfg_status[3] !== value) fail($sformatf("%s: multi-hit flag is %b, expected %b", label, cfg_status[3], value));
  endtask

  // a write of 1 to a set flag, which must fall at the second edge after the strobe and not before
  task automatic clear_checked(logic [3:0] bits, string label);
    expect_flag(1, {label, ": before the write"});
    cfg_status_we = 1'b1;
    cfg_status_wdata = bits;
    @(negedge core_clk);
    cfg_status_we = 1'b0;
    cfg_status_wdata = 4'(rng.next32());
    if (cfg_status[3] !== 1'b1) fail({label, ": the flag fell at the first edge after the strobe"});
    @(negedge core_clk);
    if (cfg_status[3] !== 1'b0) fail({label, ": the flag is still set at the second edge after the strobe"});
    clears_written++;
  endtask

  // A key held in the ways (IPv4) or pairs (IPv6) set in `units`, each copy
  // with its own MAC and no_flood bit. Every word that the key reads is free
  // before the copies are written, so nothing else can hit it.
  function automatic int key_in_units(bit ipv6, int units, logic [7:0] subnet);
    host_t host;
    int h;
    int attempts;
    bit free;
    attempts = 0;
    do begin
      host = sw.random_host(ipv6, subnet, -1);
      host.installed = 0;
      host.mac_entry = 0;
      h = sw.add_host(host);
      sw.clear_words(h, h);
      free = 1;
      for (int way = 0; way < WAYS; way++) if (!sw.tables.word_free(way, sw.host_index(host, way))) free = 0;
      attempts++;
      if (attempts > 50) fail("bench fault: no key with a free word in every way");
    end while (!free);

    for (int unit = 0; unit < (ipv6 ? PAIRS : WAYS); unit++) begin
      host_t copy;
      int c;
      if (!units[unit]) continue;
      copy = host;
      copy.mac = {8'h02, 40'(rng.next64())};
      copy.no_flood = rng.percent(50);
      copy.installed = 1;
      copy.slot = unit;
      c = sw.add_host(copy);
      sw.install_bucket(c);
      if (ipv6) void'(sw.write_pair(unit, sw.host_index(host, 2 * unit), sw.even_word(copy), sw.odd_word(copy)));
      else void'(sw.write_word(unit, sw.host_index(host, unit), sw.ipv4_word(copy)));
    end
    key_units[h] = units;
    return h;
  endfunction

  function automatic bit sets_flag(int h);
    return $countones(key_units[h]) >= 2;
  endfunction

  function automatic string key_name(int h);
    string units;
    string name;
    units = "";
    for (int unit = 0; unit < WAYS; unit++) begin
      if (!key_units[h][unit]) continue;
      if (units != "") units = {units, " and "};
      units = {units, $sformatf("%0d", unit)};
    end
    if (units == "") units = "none";
    if (sw.hosts[h].ipv6) name = {"IPv6 key in pairs ", units};
    else name = {"IPv4 key in ways ", units};
    if (sw.hosts[h].subnet == sw.invalid_subnets[0]) name = {name, " of an invalid subnet"};
    return name;
  endfunction

  function automatic void send(int h, logic [7:0] ttl);
    script.push_back(sw.header_for(sw.hosts[h], ttl, 16'(rng.next32()), rng));
  endfunction

  task automatic run_multi_hit_ways();
    int keys[$];
    int doubles[$];
    int singles[$];
    int double_low;
    int single_high;
    logic [7:0] ttls[5];
    int strobes;
    bit flag_low;

    // every set of ways for IPv4, every set of pairs for IPv6, and two ways of an invalid subnet
    sw.setup_subnets(1, 1);
    void'(sw.post_write(REG_CONFIG, 32'h1));
    for (int units = 0; units < (1 << WAYS); units++) keys.push_back(key_in_units(0, units, sw.valid_subnets[0]));
    for (int units = 0; units < (1 << PAIRS); units++) keys.push_back(key_in_units(1, units, sw.valid_subnets[0]));
    keys.push_back(key_in_units(0, 1 | (1 << (WAYS - 1)), sw.invalid_subnets[0]));
    apply_writes();
    foreach (keys[k]) begin
      if (sets_flag(keys[k])) doubles.push_back(keys[k]);
      else if (key_units[keys[k]] != 0) singles.push_back(keys[k]);
    end
    double_low = keys[3];
    single_high = keys[1 << (WAYS - 1)];
    $display("%0d keys, %0d of them in two or more ways or pairs", keys.size(), doubles.size());

    // each key alone after a clear, in both orders, so that single hits also follow double hits
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < keys.size(); k++) begin
        int h;
        h = keys[pass == 0 ? k : keys.size() - 1 - k];
        phase = {"clear before the ", key_name(h)};
        status_write(4'b1000);
        wait_cycles(2);
        phase = key_name(h);
        send(h, 8'd64);
        send(h, 8'(rng.below(2)));
        drain();
        expect_flag(sets_flag(h), key_name(h));
      end
    end

    // kept by writes of 0, cleared by a write of 1, and not set again by the stale hit register
    phase = "writes of 0 and 1, idle";
    send(double_low, 8'd64);
    drain();
    expect_flag(1, key_name(double_low));
    status_write(4'b0111);
    wait_cycles(3);
    expect_flag(1, "write of 0 to bit 3 with bits 2 to 0 set");
    status_write(4'b0000);
    wait_cycles(3);
    expect_flag(1, "write of 0");
    clear_checked(4'b1000, "write of 1 to bit 3");
    wait_cycles(200);
    expect_flag(0, "idle with two hits in the hit register");
    send(single_high, 8'd64);
    drain();
    expect_flag(0, key_name(single_high));
    send(double_low, 8'd2);
    drain();
    clear_checked(4'b1111, "write of 1 to every bit");
    wait_cycles(200);
    expect_flag(0, "idle after a clear of every bit");

    // Two-hit headers in every cycle meet clears at random edges. Every edge
    // sets the flag, so once set it never reads 0.
    phase = "stream of two-hit headers under clears";
    ttls = '{8'd0, 8'd1, 8'd2, 8'd64, 8'd255};
    for (int i = 0; i < 240; i++) send(doubles[rng.below(doubles.size())], ttls[rng.below(5)]);
    first_taken = -1;
    strobes = 0;
    flag_low = 0;
    fork
      begin
        wait_cycles(30);
        for (int i = 0; i < 24; i++) begin
          status_write(4'(8 + rng.below(8)));
          strobes++;
          wait_cycles(rng.below(5));
        end
      end
      begin
        while (script.size() > 0 || hdr_valid === 1'b1) begin
          @(negedge core_clk);
          if (first_taken >= 0 && cycle > first_taken + SET_EDGE && cfg_status[3] !== 1'b1) flag_low = 1;
        end
      end
    join
    drain();
    if (last_taken - first_taken + 1 != 240) fail("bench fault: the lane did not take a header in every cycle of the stream");
    if (flag_low) fail("multi-hit flag fell under a stream of two-hit headers");
    expect_flag(1, "after the stream of two-hit headers");
    clear_checked(4'b1000, "write of 1 after the stream");

    // every kind of key at random with random status writes
    phase = "random keys and status writes";
    offer_percent = 70;
    for (int i = 0; i < 300; i++) send(keys[rng.below(keys.size())], ttls[rng.below(5)]);
    while (script.size() > 0) begin
      status_write(4'(rng.next32()));
      wait_cycles(rng.below(8));
    end
    drain();
    offer_percent = 100;
    status_write(4'b1000);
    drain();

    // A two-hit header waits in the lookup behind descriptors held by a low
    // desc_ready. Its edge depends on the stall, so the flag is checked only
    // before and after.
    phase = "stall";
    timed = 0;
    ready_low = 1;
    for (int i = 0; i < HELD_DESCRIPTORS; i++) send(singles[rng.below(singles.size())], 8'd64);
    send(double_low, 8'd64);
    wait_cycles(60);
    if (waiting.size() != HELD_DESCRIPTORS + 1 || desc_valid !== 1'b1) fail("bench fault: the lane does not hold the two-hit header");
    expect_flag(0, "two-hit header held by a stall");
    status_write(4'b1000);
    wait_cycles(20);
    expect_flag(0, "two-hit header held by a stall, after a clear");
    ready_low = 0;
    drain();
    expect_flag(1, "two-hit header released by the stall");
    flag_expected = 1;
    clear_strobed = 0;
    timed = 1;
    clear_checked(4'b1000, "write of 1 after the stall");

    // a core reset clears the flag, and the first header after it sets it again
    phase = "core reset";
    send(double_low, 8'd64);
    drain();
    expect_flag(1, "before a core reset");
    checking = 0;
    rst_n = 0;
    wait_cycles(4);
    @(negedge core_clk);
    rst_n = 1;
    model.core_reset(cycle);
    outstanding = 0;
    expect_flag(0, "after a core reset");
    flag_expected = 0;
    clear_strobed = 0;
    flag_before = 0;
    checking = 1;
    send(doubles[doubles.size() - 1], 8'd64);
    drain();
    expect_flag(1, "first two-hit header after a core reset");

    $display("multi_hit_ways: %0d two-hit headers, %0d clears, flag rose %0d and fell %0d times, %0d clears under the stream",
             two_hit_headers, clears_written, flag_rises, flag_falls, strobes);
    if (flag_rises < 20 || flag_falls < 20) fail("bench fault: the flag changed too seldom to judge the clears");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "multi_hit_ways";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 40000;
    model = new(1);
    rng = new(seed);
    sw = new(rng);
    failed = 0;
    checking = 0;
    phase = "setup";
    timed = 1;
    flag_expected = 0;
    clear_strobed = 0;
    flag_before = 0;
    offer_percent = 100;
    ready_low = 0;
    outstanding = 0;
    first_taken = -1;
    last_taken = -1;
    accepted_count = 0;
    sent_count = 0;
    two_hit_headers = 0;
    clears_written = 0;
    flag_rises = 0;
    flag_falls = 0;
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
    $display("run %s seed %0d, %0d adjacency ways", test_name, seed, WAYS);

    // the lane's reset comes from the top's reset pipeline, synchronous to the clock
    rst_n = 0;
    wait_cycles(8);
    @(negedge core_clk);
    rst_n = 1;
    wait_cycles(4);
    @(negedge core_clk);
    checking = 1;

    case (test_name)
      "multi_hit_ways": run_multi_hit_ways();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    drain();
    wait_cycles(20);
    if (model.unknown_reads != 0) fail($sformatf("bench fault: %0d reads of never written entries", model.unknown_reads));
    if (request_flags.size() > 0) fail($sformatf("%0d MAC-VRF requests for no header", request_flags.size()));
    if (grants.size() > 0 || outstanding != 0) fail("MAC-VRF requests still unanswered at the end");
    $display("%0d headers, %0d descriptors checked against the model", accepted_count, sent_count);
    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
