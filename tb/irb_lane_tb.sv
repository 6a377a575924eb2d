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
  logic test_mode;

  irb_lane dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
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

  // the top's credits per lane, and the latency without bank conflicts
  localparam int CREDITS = 6;
  localparam int LATENCY = 11;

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
  logic [255:0] bank_bucket[BANKS][256];
  bit bank_written[BANKS][256];
  int grant_late_percent;
  int grant_late_most;
  longint bank_busy_until;
  int credits;

  // traffic and scoreboard
  int pool[$];
  header_t script[$];
  int offer_percent;
  int ready_percent;
  int trap_percent;
  bit traffic_on;
  bit checks_on;
  pending_t expected[$];
  logic request_flags[$];
  longint accepted_count;
  longint sent_count;
  longint requests_checked;
  longint quiet_edges;
  longint latency_min;
  longint latency_max;
  longint host_hits;
  descriptor_t last_descriptor;
  bit desc_held;
  descriptor_t desc_held_data;

  // reset tracking: the lane registers rst_n once, test mode takes it straight
  logic rst_seen;
  bit reset_now;
  bit reset_before;
  longint resets_taken;
  longint uncertain_sent[4];

  function automatic void answer(logic [2:0] bank, logic [7:0] index, logic [71:0] key, logic flag);
    grant_t grant;
    logic [255:0] value;
    longint earliest;
    int found;
    value = bank_written[bank][index] ? bank_bucket[bank][index] : '0;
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
    earliest = cycle + 1 > last_grant + 1 ? cycle + 1 : last_grant + 1;
    if (earliest <= bank_busy_until) earliest = bank_busy_until + 1;
    grant.grant = earliest + (rng.percent(grant_late_percent) ? rng.below(grant_late_most) : 0);
    last_grant = grant.grant;
    grants.push_back(grant);
  endfunction

  function automatic void descriptor_sent(descriptor_t actual);
    pending_t item;
    outcome_queue_t outcomes;
    bit unknown;
    int match;
    int flag_match;
    longint latency;
    logic [3:0] events_all;
    logic [3:0] events_any;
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

    // A lookup that met a table write may allow results that differ in their
    // status events alone. The events that all of them share are recorded,
    // and the others may leave their bit set until a later clear.
    events_all = outcomes[flag_match].events;
    events_any = outcomes[flag_match].events;
    foreach (outcomes[i]) begin
      if (outcomes[i].descriptor === actual &&
          (!outcomes[i].request || (outcomes[flag_match].request && outcomes[i].no_flood === outcomes[flag_match].no_flood))) begin
        events_all &= outcomes[i].events;
        events_any |= outcomes[i].events;
      end
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) if (events_any[bit_index] && !events_all[bit_index]) uncertain_sent[bit_index] = cycle;
    model.record_events(0, events_all, item.accepted, cycle);
    latency = cycle - item.accepted;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    if (actual[175:128] != 48'b0) host_hits++;
    last_descriptor = actual;
    sent_count++;
  endfunction

  function automatic void check_status();
    logic [3:0] must;
    logic [3:0] may;
    model.status_bounds(0, cycle, cycle, must, may);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      bit cleared;
      cleared = uncertain_sent[bit_index] < 0;
      foreach (model.clears[c]) begin
        if (model.clears[c].lane == 0 && model.clears[c].mask[bit_index] && model.clears[c].answered < cycle &&
            model.clears[c].accepted > uncertain_sent[bit_index] + 10) cleared = 1;
      end
      if (!cleared) may[bit_index] = 1'b1;
    end
    if ($isunknown(cfg_status) || (cfg_status & ~may) != 4'b0 || (must & ~cfg_status) != 4'b0) begin
      fail($sformatf("status %b, the model allows %b and requires %b", cfg_status, may, must));
    end
  endfunction

  // Everything on the edge runs in one block: reset tracking, the transfers
  // of this edge, the checks, then the values for the next edge.
  always @(posedge core_clk) begin
    reset_before = reset_now;
    reset_now = (test_mode === 1'b1 ? rst_n : rst_seen) !== 1'b1;
    rst_seen = rst_n;

    if (checks_on) begin
      if ($isunknown({hdr_ready, desc_valid, mreq_valid})) fail("a handshake output is unknown");
      if (desc_valid === 1'b1 && $isunknown(desc_data)) fail("the descriptor holds unknown bits");
      // ready falls straight from rst_n, one edge before the control registers
      if (reset_before && reset_now && hdr_ready !== 1'b0) fail("hdr_ready is not 0 while the lane is in reset");
      if (reset_before) begin
        if (desc_valid !== 1'b0) fail("desc_valid is not 0 while the lane is in reset");
        if (mreq_valid !== 1'b0) fail("mreq_valid is not 0 while the lane is in reset");
      end
      if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
        pending_t item;
        item.header = hdr_data;
        item.accepted = cycle;
        expected.push_back(item);
        accepted_count++;
      end
      if (mreq_valid === 1'b1) begin
        if (credits == 0) fail("a MAC-VRF request with no credit");
        credits--;
        request_flags.push_back(mreq_flags);
        answer(mreq_bank, mreq_index, mreq_key, mreq_flags);
      end
      if (mreq_credit === 1'b1) begin
        credits++;
        if (credits > CREDITS) fail("bench fault: more credits returned than requests");
      end
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        descriptor_sent(desc_data);
        quiet_edges = 0;
      end else if (expected.size() > 0 && desc_ready === 1'b1) begin
        quiet_edges++;
        if (quiet_edges > 2000) fail($sformatf("watchdog: %0d headers and no descriptor for 2000 cycles", expected.size()));
      end
      if (desc_held && !reset_now && (desc_valid !== 1'b1 || desc_data !== desc_held_data)) begin
        fail("the lane withdrew or changed a descriptor before its transfer");
      end
      desc_held = desc_valid === 1'b1 && desc_ready !== 1'b1;
      desc_held_data = desc_data;
      if (!reset_now && !reset_before) check_status();
    end

    // A reset edge discards every header not yet sent and every request in
    // the top, as the top's own reset does at the same edge.
    if (reset_now) begin
      if (checks_on) begin
        expected.delete();
        request_flags.delete();
        model.core_reset(cycle);
      end
      grants.delete();
      cfg_glean_trap <= 1'b1;
      last_grant = cycle;
      credits = CREDITS;
      desc_held = 0;
      quiet_edges = 0;
      for (int bit_index = 0; bit_index < 4; bit_index++) uncertain_sent[bit_index] = -1;
      if (!reset_before) resets_taken++;
    end
    if (cycle > cycle_limit) fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));

    // credit one edge after the grant, response one edge later
    mreq_credit <= 1'b0;
    mrsp_valid <= 1'b0;
    if (!reset_now) begin
      foreach (grants[g]) if (grants[g].grant == cycle) mreq_credit <= 1'b1;
      if (grants.size() > 0 && grants[0].grant + 1 == cycle) begin
        mrsp_valid <= 1'b1;
        mrsp_action <= grants[0].action;
        mrsp_egress <= grants[0].egress;
        mrsp_flags <= grants[0].flag;
        void'(grants.pop_front());
      end
    end

    // next header and ready
    if (hdr_valid === 1'b1 && hdr_ready !== 1'b1) begin
      // held until taken
    end else if (traffic_on && script.size() > 0) begin
      hdr_valid <= 1'b1;
      hdr_data <= script.pop_front();
    end else if (traffic_on && pool.size() > 0 && rng.percent(offer_percent)) begin
      logic [7:0] ttl;
      ttl = rng.percent(trap_percent) ? 8'(rng.below(2)) : 8'(2 + rng.below(254));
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
  // are kept here, a commit of a lane table is broadcast on cfg_wr_* and is
  // complete two edges later, a bucket commit goes to the bench's banks, and
  // a status write strobes cfg_status_we of lane 0 alone.
  task automatic apply_writes();
    while (sw.requests.size() > 0) begin
      axi_request_t request;
      logic [1:0] resp;
      int write_id;
      request = sw.requests.pop_front();
      @(negedge core_clk);
      if (!request.write) begin
        sw.finished++;
        continue;
      end
      write_id = model.write(request.address, request.data, request.strobe, cycle, resp);
      if (resp != RESP_OKAY) begin
        // refused, nothing reaches the lane
      end else if (request.address >= REG_STAGE && request.address < REG_STAGE + 12'h20) begin
        stage[32 * ((request.address - REG_STAGE) >> 2) +: 32] = request.data;
      end else if (request.address == REG_CONFIG) begin
        cfg_glean_trap = request.data[0];
        wait_cycles(2);
      end else if (request.address == REG_STATUS) begin
        cfg_status_we = 1'b1;
        cfg_status_wdata = request.data[3:0];
        @(negedge core_clk);
        cfg_status_we = 1'b0;
        cfg_status_wdata = 4'(rng.next32());
        wait_cycles(3);
      end else if (request.address == REG_COMMIT && request.data[1:0] == 2'd3) begin
        bank_bucket[request.data[6:4]][request.data[15:8]] = stage;
        bank_written[request.data[6:4]][request.data[15:8]] = 1;
        bank_busy_until = cycle + 1;
        wait_cycles(2);
      end else if (request.address == REG_COMMIT) begin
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

  // one header alone, and its descriptor
  task automatic probe(header_t header, output descriptor_t result);
    drain();
    script.push_back(header);
    drain();
    result = last_descriptor;
  endtask

  // the lane must take a header in every cycle of the window
  task automatic check_full_rate(int cycles, string label);
    longint count_then;
    @(negedge core_clk);
    count_then = accepted_count;
    wait_cycles(cycles);
    @(negedge core_clk);
    if (accepted_count - count_then < cycles - 1) begin
      fail($sformatf("%s: the lane took %0d headers in %0d cycles", label, accepted_count - count_then, cycles));
    end
  endtask

  function automatic host_t any_mac(host_t host);
    host.mac = 48'(rng.next64());
    return host;
  endfunction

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

  // hosts of valid subnets, some absent, some of an invalid subnet, some with any MAC
  function automatic void mixed_hosts(int count, int absent, int dropped);
    int first;
    first = sw.hosts.size();
    for (int i = 0; i < count + absent + dropped; i++) begin
      host_t host;
      host = sw.random_host(i % 4 == 1, i < count + absent ? sw.any_valid_subnet() : sw.invalid_subnets[0], -1);
      if (i % 3 == 0) host = any_mac(host);
      host.installed = i < count || i >= count + absent;
      host.mac_entry = rng.percent(80);
      pool.push_back(sw.add_host(host));
    end
    sw.prepare_hosts(first, sw.hosts.size() - 1);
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
    trap_percent = 5;
    traffic_on = 1;
    wait_cycles(3000);
    offer_percent = 100;
    ready_percent = 100;
    wait_cycles(1000);
    drain();
  endtask

  // one header in every cycle with every request answered at once, then idle
  task automatic run_workload();
    longint start_count;
    longint end_count;
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    real rate;
    int window;
    window = 6000;
    sw.setup_subnets(6, 0);
    mixed_hosts(60, 4, 0);
    apply_writes();
    grant_late_percent = 0;
    trap_percent = 2;
    offer_percent = 100;
    ready_percent = 100;
    traffic_on = 1;
    wait_cycles(300);
    @(negedge core_clk);
    start_count = accepted_count;
    load_start = $realtime;
    wait_cycles(window);
    @(negedge core_clk);
    end_count = accepted_count;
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
    if (rate < 0.999) fail($sformatf("%.3f headers per cycle, the lane takes one in every cycle", rate));
  endtask

  // Table writes go to entries that no lookup reads, one every few cycles,
  // under full traffic. The latency is 11 cycles, or 12 with a table write.
  task automatic run_latency();
    bit read_word[ADJ_WAYS][256];
    int spare_words[$];
    logic [7:0] spare_subnets[$];
    int writes_done;

    sw.setup_subnets(4, 1);
    mixed_hosts(24, 4, 2);
    apply_writes();
    for (int way = 0; way < ADJ_WAYS; way++) for (int i = 0; i < 256; i++) read_word[way][i] = 0;
    foreach (sw.hosts[h]) for (int way = 0; way < ADJ_WAYS; way++) read_word[way][sw.host_index(sw.hosts[h], way)] = 1;
    for (int way = 0; way < ADJ_WAYS; way++) for (int i = 0; i < 256; i++) if (!read_word[way][i]) spare_words.push_back(256 * way + i);
    for (int i = 0; i < 256; i++) if (!sw.tables.subnet_written[i]) spare_subnets.push_back(8'(i));

    grant_late_percent = 0;
    trap_percent = 5;
    offer_percent = 100;
    ready_percent = 100;
    traffic_on = 1;
    wait_cycles(200);
    latency_min = 1000;
    latency_max = 0;
    writes_done = 0;
    for (int i = 0; i < 200; i++) begin
      logic [127:0] value;
      value = {1'b0, 95'b0, rng.next32()};
      case (i % 3)
        0: void'(sw.write_subnet(spare_subnets[rng.below(spare_subnets.size())], value));
        1: begin
          int slot;
          slot = spare_words[rng.below(spare_words.size())];
          void'(sw.write_word(slot / 256, 8'(slot % 256), value));
        end
        default: void'(sw.write_bucket(rng.below(BANKS), 8'(rng.next32()), {rng.bits128(), rng.bits128()}));
      endcase
      apply_writes();
      writes_done++;
      wait_cycles(rng.below(6));
    end
    drain();

    $display("latency: %0d table writes during the traffic", writes_done);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 14) fail($sformatf("latency of %0d cycles, above 14", latency_max));
    if (latency_min < LATENCY || latency_max > LATENCY + 1) begin
      fail($sformatf("latency of %0d to %0d cycles, the interface gives %0d, or %0d with a lane table write",
                     latency_min, latency_max, LATENCY, LATENCY + 1));
    end
  endtask

  // rst_n low for `low_cycles` edges, driven between edges as the top's reset pipeline does
  task automatic pulse_reset(int low_cycles);
    @(negedge core_clk);
    rst_n = 0;
    wait_cycles(low_cycles);
    @(negedge core_clk);
    rst_n = 1;
  endtask

  // a reset of `low_cycles` edges, and a header offered in the first cycle after it
  task automatic check_first_header(header_t header, int low_cycles, string label);
    longint count_then;
    if (script.size() != 0 || hdr_valid === 1'b1) fail("bench fault: traffic before the first header after a reset");
    @(negedge core_clk);
    rst_n = 0;
    wait_cycles(low_cycles);
    @(negedge core_clk);
    rst_n = 1;
    @(negedge core_clk);
    count_then = accepted_count;
    hdr_valid = 1'b1;
    hdr_data = header;
    @(negedge core_clk);
    if (accepted_count != count_then + 1) fail($sformatf("%s: the first header after the reset was not taken", label));
  endtask

  task automatic run_reset_core();
    int late;
    int way;
    descriptor_t outcome;
    header_t header;
    longint resets_then;

    sw.setup_subnets(4, 1);
    mixed_hosts(20, 4, 2);
    late = sw.add_host(sw.random_host(0, sw.any_valid_subnet(), -1));
    sw.hosts[late].installed = 0;
    sw.clear_words(late, late);
    sw.install_bucket(late);
    apply_writes();

    // status bits and a glean setting before the reset
    traffic_on = 1;
    trap_percent = 30;
    offer_percent = 100;
    ready_percent = 100;
    wait_cycles(200);
    void'(sw.post_write(REG_CONFIG, 32'h0));
    apply_writes();
    wait_cycles(100);

    // a reset in mid-traffic, under backpressure and late grants, with a commit just before it
    ready_percent = 70;
    grant_late_percent = 40;
    grant_late_most = 12;
    way = 0;
    while (!sw.tables.word_free(way, sw.host_index(sw.hosts[late], way))) way++;
    void'(sw.write_word(way, sw.host_index(sw.hosts[late], way), sw.ipv4_word(sw.hosts[late])));
    sw.hosts[late].slot = way;
    apply_writes();
    sw.hosts[late].installed = 1;
    resets_then = resets_taken;
    pulse_reset(6);
    wait_cycles(2);
    if (resets_taken != resets_then + 1) fail("bench fault: the reset was not seen");
    if (cfg_status !== 4'b0) fail($sformatf("status %b after the core reset", cfg_status));
    pool.push_back(late);
    ready_percent = 100;
    grant_late_percent = 0;
    check_full_rate(300, "after the core reset");

    // the first cycle after a reset, with the host committed before it
    drain();
    traffic_on = 0;
    header = sw.header_for(sw.hosts[late], 8'd64, 16'h5a5a, rng);
    check_first_header(header, 4, "reset of 4 cycles");
    traffic_on = 1;
    drain();
    if (last_descriptor[175:128] !== sw.hosts[late].mac) fail("the host committed before the reset was not found after it");

    // test mode takes the reset from the pin, so it acts one edge sooner
    start_traffic_full();
    wait_cycles(50);
    test_mode = 1;
    wait_cycles(30);
    resets_then = resets_taken;
    pulse_reset(5);
    wait_cycles(3);
    if (resets_taken != resets_then + 1) fail("bench fault: the reset in test mode was not seen");
    wait_cycles(30);
    @(negedge core_clk);
    test_mode = 0;
    check_full_rate(200, "after a core reset in test mode");
    drain();
    probe(sw.header_for(sw.hosts[late], 8'd64, 16'h1, rng), outcome);
    if (outcome[175:128] !== sw.hosts[late].mac) fail("the host is lost after the reset in test mode");
  endtask

  task automatic start_traffic_full();
    offer_percent = 100;
    ready_percent = 100;
    traffic_on = 1;
  endtask

  // Ready goes through phases from 15% to 95%, stops for long spells and
  // comes back, while subnet and adjacency entries are written again with
  // their own contents. The pending buffer fills while ready is held low.
  task automatic run_backpressure();
    sw.setup_subnets(3, 1);
    mixed_hosts(28, 4, 2);
    apply_writes();
    trap_percent = 5;
    grant_late_percent = 20;
    grant_late_most = 6;
    offer_percent = 80;
    traffic_on = 1;
    for (int phase = 0; phase < 6; phase++) begin
      ready_percent = phase % 2 ? 15 + 20 * (phase / 2) : 0;
      offer_percent = phase % 2 ? 80 : 100;
      for (int i = 0; i < 12; i++) begin
        int h;
        h = pool[rng.below(pool.size())];
        if (sw.hosts[h].installed && sw.hosts[h].slot >= 0 && !sw.hosts[h].ipv6) begin
          logic [7:0] index;
          index = sw.host_index(sw.hosts[h], sw.hosts[h].slot);
          void'(sw.write_word(sw.hosts[h].slot, index, sw.tables.word[sw.hosts[h].slot][index]));
        end else if (sw.hosts[h].installed && sw.hosts[h].slot >= 0) begin
          logic [7:0] index;
          index = sw.host_index(sw.hosts[h], 2 * sw.hosts[h].slot);
          void'(sw.write_pair(sw.hosts[h].slot, index, sw.tables.word[2 * sw.hosts[h].slot][index],
                              sw.tables.word[2 * sw.hosts[h].slot + 1][index]));
        end
        void'(sw.write_subnet(sw.hosts[h].subnet, sw.tables.subnet_entry[sw.hosts[h].subnet]));
        apply_writes();
        wait_cycles(rng.below(40));
      end
      if (phase % 2 == 0 && desc_valid !== 1'b1) fail("no descriptor offered while ready is held at 0");
      if (phase % 2 == 0 && hdr_ready !== 1'b0) fail("the lane still takes headers after a long spell of ready at 0");
    end
    check_held_events();
  endtask

  // Each round holds the output and sends six headers, the second of which
  // carries one kind of status event or none. The bit must be set once that
  // descriptor leaves, and the other bits must stay clear.
  task automatic check_held_events();
    int plain;
    int absent;
    int dropped;
    plain = -1;
    absent = -1;
    dropped = -1;
    foreach (sw.hosts[h]) begin
      bit valid_subnet;
      valid_subnet = sw.tables.subnet_entry[sw.hosts[h].subnet][127];
      if (plain < 0 && valid_subnet && sw.hosts[h].installed) plain = h;
      if (absent < 0 && valid_subnet && !sw.hosts[h].installed) absent = h;
      if (dropped < 0 && !valid_subnet) dropped = h;
    end
    if (plain < 0 || absent < 0 || dropped < 0) fail("bench fault: the held event check lacks a host");
    drain();
    void'(sw.post_write(REG_CONFIG, 32'h1));
    void'(sw.post_write(REG_STATUS, 32'hf));
    apply_writes();
    for (int round = 0; round < 4; round++) begin
      ready_percent = 0;
      for (int i = 0; i < 6; i++) begin
        if (i == 1 && round == TTL_SEEN) begin
          script.push_back(sw.header_for(sw.hosts[plain], 8'(round % 2), 16'(i), rng));
        end else if (i == 1 && round == GLEAN_SEEN) begin
          script.push_back(sw.header_for(sw.hosts[absent], 8'd64, 16'(i), rng));
        end else if (i == 1 && round == SUBNET_SEEN) begin
          script.push_back(sw.header_for(sw.hosts[dropped], 8'd64, 16'(i), rng));
        end else begin
          script.push_back(sw.header_for(sw.hosts[plain], 8'(2 + rng.below(254)), 16'(i), rng));
        end
      end
      while (script.size() > 0) @(posedge core_clk);
      wait_cycles(20);
      if (desc_valid !== 1'b1) fail("no descriptor offered after 20 held cycles");
      if (cfg_status !== 4'b0) fail($sformatf("status %b while the event is held", cfg_status));
      drain();
      wait_cycles(12);
      if (round < 3 && cfg_status !== 4'(1 << round)) fail($sformatf("status %b after round %0d", cfg_status, round));
      if (round == 3 && cfg_status !== 4'b0) fail($sformatf("status %b after a round with no event", cfg_status));
      void'(sw.post_write(REG_STATUS, 32'hf));
      apply_writes();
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
    apply_writes();

    for (int h = 0; h < sw.hosts.size(); h++) pool.push_back(h);
    grant_late_percent = 15;
    grant_late_most = 4;
    start_traffic_full();
    wait_cycles(100);

    for (int step = 0; step < 48; step++) begin
      int h;
      if (step == 12) ready_percent = 0;
      if (step == 18) ready_percent = 60;
      if (step == 30) ready_percent = 100;
      h = rng.below(first_absent);
      case (step % 6)
        0: begin
          // MAC-VRF entry changed between local and remote
          logic [10:0] hash;
          logic [255:0] value;
          hash = sw.host_hash(sw.hosts[h]);
          value = sw.tables.bucket[hash[2:0]][hash[10:3]];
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
          entry = sw.tables.subnet_entry[subnet];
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
            word = sw.tables.word[sw.hosts[h].slot][index];
            word[127] = ~word[127];
            void'(sw.write_word(sw.hosts[h].slot, index, word));
          end
        end
        3: begin
          // an IPv4 host moved to another free way, written there before its old word is cleared
          if (!sw.hosts[h].ipv6 && sw.hosts[h].installed && sw.hosts[h].slot >= 0 &&
              sw.tables.word[sw.hosts[h].slot][sw.host_index(sw.hosts[h], sw.hosts[h].slot)][127]) begin
            for (int way = 0; way < ADJ_WAYS; way++) begin
              if (way != sw.hosts[h].slot && sw.tables.word_free(way, sw.host_index(sw.hosts[h], way))) begin
                logic [7:0] old_index;
                old_index = sw.host_index(sw.hosts[h], sw.hosts[h].slot);
                void'(sw.write_word(way, sw.host_index(sw.hosts[h], way), sw.tables.word[sw.hosts[h].slot][old_index]));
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
          value = sw.tables.bucket[hash[2:0]][hash[10:3]];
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
      apply_writes();
      wait_cycles(rng.below(30));
    end
  endtask

  // Write one to clear through the lane's strobe: writes of 0, one bit at a
  // time, a clear that meets a stream of events, and random clears beside traffic.
  task automatic run_status();
    int plain;
    int absent;
    int dropped;

    sw.setup_subnets(2, 1);
    plain = sw.add_host(sw.random_host(0, sw.valid_subnets[0], -1));
    absent = sw.add_host(sw.random_host(1, sw.valid_subnets[1], -1));
    sw.hosts[absent].installed = 0;
    dropped = sw.add_host(sw.random_host(0, sw.invalid_subnets[0], -1));
    sw.prepare_hosts(0, sw.hosts.size() - 1);
    apply_writes();
    traffic_on = 1;

    // every bit set, kept by writes of 0, by a refused write and by writes to other lanes
    script.push_back(sw.header_for(sw.hosts[plain], 8'd1, 16'h1, rng));
    script.push_back(sw.header_for(sw.hosts[absent], 8'd9, 16'h2, rng));
    script.push_back(sw.header_for(sw.hosts[dropped], 8'd9, 16'h3, rng));
    drain();
    wait_cycles(12);
    if (cfg_status !== 4'b0111) fail($sformatf("status %b with every event seen", cfg_status));
    void'(sw.post_write(REG_STATUS, 32'h0));
    void'(sw.post_write(REG_STATUS + 12'h4, 32'hf));
    void'(sw.post_write(REG_STATUS + 12'hc, 32'hf));
    void'(sw.post_write(REG_STATUS, 32'hf, 4'h1));
    apply_writes();
    if (cfg_status !== 4'b0111) fail($sformatf("status %b after writes that clear nothing", cfg_status));

    // one bit at a time
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      void'(sw.post_write(REG_STATUS, 32'hffff_fff0 | (32'h1 << bit_index)));
      apply_writes();
      if (cfg_status !== (4'b0111 & ~((4'b10 << bit_index) - 4'b1)))
        fail($sformatf("status %b after clearing bits up to %0d", cfg_status, bit_index));
    end

    // a clear that meets a stream of TTL traps leaves the bit set
    pool.push_back(plain);
    trap_percent = 100;
    offer_percent = 100;
    ready_percent = 100;
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      void'(sw.post_write(REG_STATUS, 32'h1));
      apply_writes();
      wait_cycles(i);
      if (cfg_status[0] !== 1'b1) fail("TTL_SEEN is clear under a stream of TTL traps");
    end
    drain();
    pool.delete();

    // clears of random bits beside mixed traffic, judged by the model at every edge
    mixed_hosts(16, 4, 3);
    apply_writes();
    trap_percent = 10;
    offer_percent = 70;
    ready_percent = 80;
    for (int i = 0; i < 60; i++) begin
      void'(sw.post_write(REG_STATUS, rng.next32()));
      if (i % 10 == 9) void'(sw.post_write(REG_CONFIG, 32'(i / 10 % 2)));
      apply_writes();
      wait_cycles(rng.below(20));
    end
    drain();
    void'(sw.post_write(REG_CONFIG, 32'h1));
    apply_writes();
  endtask

  // The table fills to 90% of its words by the shortest chain of moves, all
  // MAC-VRF keys in one bucket, with lookups beside the last tenth of the
  // inserts, then every host is looked up once.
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
    sw.stage('0, 8);
    for (int index = 0; index < 256; index++) begin
      for (int pair = 0; pair < ADJ_WAYS / 2; pair++) void'(sw.write_pair(pair, 8'(index), '0, '0));
      if (ADJ_WAYS % 2 == 1) void'(sw.write_word(ADJ_WAYS - 1, 8'(index), '0));
    end
    apply_writes();

    target_count = ADJ_WAYS * 256 * 9 / 10;
    placed = 0;
    failures = 0;
    moves = 0;
    offer_percent = 30;
    ready_percent = 100;
    for (int i = 0; i < target_count; i++) begin
      host_t host;
      word_write_queue_t writes;
      int h;
      host = sw.random_host(0, sw.valid_subnets[0], -1);
      while (address_used.exists(host.dst[31:0])) host.dst[31:0] = rng.next32();
      address_used[host.dst[31:0]] = 1;
      host.no_flood = i % 2;
      host.mac[47:27] = mac_upper;
      host.mac[10:0] ^= sw.host_hash(host) ^ bucket_hash;
      h = sw.add_host(host);
      if (sw.tables.insert_ipv4(sw.ipv4_word(host), 4000, writes)) begin
        foreach (writes[w]) void'(sw.write_word(writes[w].way, writes[w].index, writes[w].word));
        moves += writes.size() - 1;
        placed++;
      end else begin
        sw.hosts[h].installed = 0;
        failures++;
      end
      if (i == target_count * 9 / 10) traffic_on = 1;
      if (traffic_on) begin
        apply_writes();
        if (sw.hosts[h].installed) pool.push_back(h);
      end
    end
    apply_writes();
    drain();

    hits_before = host_hits;
    for (int h = 0; h < sw.hosts.size(); h++) script.push_back(sw.header_for(sw.hosts[h], 8'(2 + rng.below(254)), 16'(h), rng));
    drain();
    $display("adjacency_load: %0d of %0d words used (%0d%%), %0d moves, %0d inserts failed, %0d hosts found",
             placed, ADJ_WAYS * 256, placed * 100 / (ADJ_WAYS * 256), moves, failures, host_hits - hits_before);
    if (host_hits - hits_before != placed) fail($sformatf("%0d of %0d placed hosts found", host_hits - hits_before, placed));
    if (moves == 0) fail("no insert needed a move, so relocation went untested");
  endtask

  // One key in several ways or pairs, each copy with its own MAC. The copies
  // come and go in Gray code order, so every set of holders is looked up
  // once, and the lowest holder must answer.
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
      for (int way = 0; way < ADJ_WAYS; way++) if (!sw.tables.word_free(way, sw.host_index(host, way))) free = 0;
      attempts++;
      if (attempts > 50) fail("bench fault: no key with a free word in every way");
    end while (!free);

    for (int unit = 0; unit < units; unit++) begin
      host_t copy;
      copy = any_mac(host);
      copy.no_flood = unit % 2;
      copy.mac_entry = (unit / 2) % 2 == 0;
      copies[unit] = sw.add_host(copy);
      sw.install_bucket(copies[unit]);
    end

    present = '0;
    for (int step = 1; step < (1 << units); step++) begin
      int unit;
      int lowest;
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
      apply_writes();
      probe(sw.header_for(host, 8'(2 + step), 16'(step), rng), outcome);
      lowest = 0;
      while (!present[lowest]) lowest++;
      if (outcome[175:128] !== sw.hosts[copies[lowest]].mac) begin
        fail($sformatf("%s key held by %s %b answered with MAC %h, the lowest holder's is %h", ipv6 ? "IPv6" : "IPv4",
                       ipv6 ? "pairs" : "ways", present, outcome[175:128], sw.hosts[copies[lowest]].mac));
      end
    end
  endtask

  // Every action on IPv4 and IPv6, TTL and hop limits at the trap boundary,
  // checksums around the carry, words that must not hit, buckets whose
  // second entry or both entries hit, and the glean setting both ways.
  task automatic run_actions();
    logic [15:0] checksums[8];
    logic [7:0] ttls[6];
    descriptor_t outcome;

    sw.setup_subnets(2, 1);
    for (int i = 0; i < 12; i++) begin
      host_t host;
      host = any_mac(sw.random_host(i % 2, sw.valid_subnets[i % 2], -1));
      host.remote = i % 3 == 1;
      host.mac_entry = i % 3 != 2;
      host.no_flood = (i / 2) % 2;
      host.egress = rng.next32();
      void'(sw.add_host(host));
    end
    for (int i = 0; i < 4; i++) begin
      host_t host;
      host = sw.random_host(i % 2, sw.valid_subnets[i / 2], -1);
      host.installed = 0;
      void'(sw.add_host(host));
    end
    for (int i = 0; i < 2; i++) void'(sw.add_host(sw.random_host(i, sw.invalid_subnets[0], -1)));
    sw.prepare_hosts(0, sw.hosts.size() - 1);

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

    // buckets where both entries hit, and where only the second does
    for (int i = 0; i < 2; i++) begin
      host_t host;
      int h;
      logic [10:0] hash;
      logic [255:0] value;
      host = any_mac(sw.random_host(i, sw.valid_subnets[i], -1));
      h = sw.add_host(host);
      sw.clear_words(h, h);
      sw.install_adjacency(h);
      hash = sw.host_hash(host);
      value[127:0] = make_mac_entry(1, i, i ? ~sw.subnet_l2vni(host.subnet) : sw.subnet_l2vni(host.subnet), host.mac,
                                    rng.next32(), 22'(rng.next32()));
      value[255:128] = make_mac_entry(1, !i, sw.subnet_l2vni(host.subnet), host.mac, rng.next32(), 22'(rng.next32()));
      void'(sw.write_bucket(hash[2:0], hash[10:3], value));
    end
    apply_writes();
    traffic_on = 1;

    // every host with TTLs around the trap and checksums around the carry
    checksums = '{16'h0000, 16'hffff, 16'h0100, 16'h00ff, 16'hfeff, 16'h0001, 16'h8000, 16'(rng.next32())};
    ttls = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd255, 8'd128};
    foreach (sw.hosts[h]) begin
      foreach (ttls[t]) script.push_back(sw.header_for(sw.hosts[h], ttls[t], checksums[(h + t) % 8], rng));
    end
    ready_percent = 90;
    offer_percent = 0;
    while (script.size() > 0) @(posedge core_clk);
    drain();

    // the glean setting both ways, on hosts that miss
    for (int setting = 0; setting < 2; setting++) begin
      void'(sw.post_write(REG_CONFIG, 32'(setting == 0 ? 32'hffff_fffe : 32'h1)));
      apply_writes();
      foreach (sw.hosts[h]) if (!sw.hosts[h].installed) script.push_back(sw.header_for(sw.hosts[h], 8'd64, 16'(h), rng));
      drain();
    end

    // the lowest holder answers
    check_lowest_holder(0);
    check_lowest_holder(1);

    // mixed traffic with random grant delays
    foreach (sw.hosts[h]) pool.push_back(h);
    trap_percent = 10;
    grant_late_percent = 20;
    grant_late_most = 5;
    offer_percent = 90;
    ready_percent = 90;
    wait_cycles(1500);
    drain();
  endtask

  // Grants come late for long spells, as when other lanes hold the bank,
  // so the lane runs out of its credits and stalls. The bench counts the
  // credits and fails a request sent with none.
  task automatic run_credits();
    int stalls;
    sw.setup_subnets(3, 0);
    mixed_hosts(24, 2, 0);
    apply_writes();
    trap_percent = 0;
    offer_percent = 100;
    ready_percent = 100;
    traffic_on = 1;
    stalls = 0;
    for (int spell = 0; spell < 24; spell++) begin
      case (spell % 4)
        0: begin
          grant_late_percent = 100;
          grant_late_most = 3 + spell;
        end
        1: begin
          grant_late_percent = 0;
          bank_busy_until = cycle + 10 + rng.below(30);
        end
        2: begin
          grant_late_percent = 50;
          grant_late_most = 8;
          ready_percent = 50;
        end
        default: begin
          grant_late_percent = 0;
          ready_percent = 100;
        end
      endcase
      for (int i = 0; i < 60; i++) begin
        @(posedge core_clk);
        if (credits == 0 && hdr_ready === 1'b0) stalls++;
      end
    end
    drain();
    wait_cycles(20);
    if (credits != CREDITS) fail($sformatf("%0d credits held after the traffic, expected %0d", credits, CREDITS));
    $display("credits: %0d stalled cycles with no credit", stalls);
    if (stalls == 0) fail("the lane never ran out of credits");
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
    trap_percent = 0;
    grant_late_percent = 15;
    grant_late_most = 4;
    bank_busy_until = 0;
    credits = CREDITS;
    accepted_count = 0;
    sent_count = 0;
    requests_checked = 0;
    quiet_edges = 0;
    latency_min = 1000;
    latency_max = 0;
    host_hits = 0;
    desc_held = 0;
    last_grant = 0;
    rst_seen = 0;
    reset_now = 1;
    resets_taken = 0;
    for (int bank = 0; bank < BANKS; bank++) for (int i = 0; i < 256; i++) bank_written[bank][i] = 0;
    test_mode = 0;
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
      "workload": run_workload();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "backpressure": run_backpressure();
      "table_writes": run_table_writes();
      "status": run_status();
      "adjacency_load": run_adjacency_load();
      "actions": run_actions();
      "credits": run_credits();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    drain();
    wait_cycles(20);
    if (model.unknown_reads != 0) fail($sformatf("bench fault: %0d reads of never written entries", model.unknown_reads));
    if (request_flags.size() > 0) fail($sformatf("%0d MAC-VRF requests for no header", request_flags.size()));
    if (grants.size() > 0) fail($sformatf("%0d MAC-VRF requests still unanswered", grants.size()));
    if (credits != CREDITS) fail($sformatf("%0d credits at the end, expected %0d", credits, CREDITS));
    $display("%0d headers, %0d descriptors, %0d request flags checked against the model, latency %0d to %0d cycles",
             accepted_count, sent_count, requests_checked, latency_min, latency_max);
    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
