diff -ru a/tb/Makefile b/tb/Makefile
--- a/tb/Makefile
+++ b/tb/Makefile
@@ -3,8 +3,8 @@
 BUILD ?= $(ROOT)/build/verif
 PERIOD_NS ?= 0.943
 SEED ?= 1
-RUNS := workload latency reset_core reset_axi axi_regs table_writes backpressure adjacency_load actions bank_conflict
-LANE_RUNS := requests workload latency reset_core backpressure table_writes status adjacency_load actions credits
+RUNS := workload latency reset_core reset_axi axi_regs table_writes backpressure adjacency_load actions bank_conflict trap_miss multi_hit
+LANE_RUNS := requests workload latency reset_core backpressure table_writes status adjacency_load actions credits multi_hit
 CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 SOURCES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/tb/irb_host_tb.f))
 LANE_SOURCES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/tb/irb_lane_tb.f))
diff -ru a/tb/irb_host_tb.sv b/tb/irb_host_tb.sv
--- a/tb/irb_host_tb.sv
+++ b/tb/irb_host_tb.sv
@@ -157,6 +157,7 @@
   longint latency_min;
   longint ambiguous_lookups;
   longint host_hits;
+  longint trap_misses;
   descriptor_t last_descriptor[LANES];
   bit desc_held[LANES];
   descriptor_t desc_held_data[LANES];
@@ -200,6 +201,7 @@
     latency_min = 1000000;
     ambiguous_lookups = 0;
     host_hits = 0;
+    trap_misses = 0;
     for (int lane = 0; lane < LANES; lane++) begin
       hdr_valid[lane] = 0;
       hdr_data[lane] = '0;
@@ -258,6 +260,7 @@
     end
     if (outcomes.size() > 1) ambiguous_lookups++;
     if (actual[175:128] != 48'b0) host_hits++;
+    if (actual[179:177] == TRAP_MISS) trap_misses++;
     model.record_events(lane, outcomes[match].events, item.accepted, cycle);
     latency = cycle - item.accepted;
     if (latency > latency_max) latency_max = latency;
@@ -338,6 +341,7 @@
         item.header = hdr_data[lane];
         item.accepted = cycle;
         expected[lane].push_back(item);
+        model.header_accepted(lane, item.header, cycle);
         accepted_count[lane]++;
       end
       if (desc_valid[lane] === 1'b1 && desc_ready[lane] === 1'b1) begin
@@ -1292,8 +1296,9 @@
   // come and go in Gray code order, so every set of holders is looked up
   // once, and the lowest holder must answer. Odd holders miss in the MAC-VRF
   // table, with no_flood 0 and 1, so that revision A1 shows which no_flood
-  // bit was read.
-  task automatic check_lowest_holder(bit ipv6);
+  // bit was read. A second pass with every no_flood inverted traps and
+  // floods from every way and pair.
+  task automatic check_lowest_holder(bit ipv6, bit flip);
     host_t host;
     int h;
     int units;
@@ -1319,7 +1324,7 @@
       host_t copy;
       copy = host;
       copy.mac = {8'h02, 40'(rng.next64())};
-      copy.no_flood = (unit / 2) % 2;
+      copy.no_flood = ((ipv6 ? unit : unit / 2) % 2) ^ flip;
       copy.mac_entry = unit % 2 == 0;
       copies[unit] = sw.add_host(copy);
       sw.install_bucket(copies[unit]);
@@ -1506,8 +1511,10 @@
     sw.status_read_all();
 
     // several holders of one key
-    check_lowest_holder(0);
-    check_lowest_holder(1);
+    for (int flip = 0; flip < 2; flip++) begin
+      check_lowest_holder(0, flip);
+      check_lowest_holder(1, flip);
+    end
 
     // GLEAN_TRAP changed while adjacency misses stream through every lane
     for (int lane = 0; lane < LANES; lane++) for (int h = 0; h < sw.hosts.size(); h++) pool[lane].push_back(h);
@@ -1519,6 +1526,232 @@
     end
   endtask
 
+  // Every bank answers a MAC-VRF miss with no_flood 0 and 1, and a hit with
+  // no_flood 0 and 1, for IPv4 and IPv6 on every lane. A trapped miss keeps
+  // its TTL and checksum.
+  task automatic run_trap_miss();
+    header_t headers[$];
+    logic [7:0] ttls[4];
+    logic [15:0] checksums[8];
+    int trap_host;
+    longint traps_expected;
+
+    sw.setup_subnets(2, 0);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      for (int kind = 0; kind < 4; kind++) begin
+        host_t host;
+        host = sw.host_in_bank((bank + kind) % 2 == 1, sw.valid_subnets[kind / 2], bank);
+        host.no_flood = kind % 2;
+        host.mac_entry = kind >= 2;
+        void'(sw.add_host(host));
+      end
+    end
+    sw.prepare_hosts(0, sw.hosts.size() - 1);
+
+    ttls = '{8'd1, 8'd2, 8'd64, 8'd255};
+    traps_expected = 0;
+    trap_host = -1;
+    foreach (sw.hosts[h]) begin
+      foreach (ttls[t]) headers.push_back(sw.header_for(sw.hosts[h], ttls[t], 16'(rng.next32()), rng));
+      if (sw.hosts[h].installed && !sw.hosts[h].mac_entry && sw.hosts[h].no_flood) begin
+        traps_expected += LANES * 3;
+        if (trap_host < 0 && !sw.hosts[h].ipv6) trap_host = h;
+      end
+    end
+    if (trap_host < 0) fail("bench fault: no IPv4 host to trap");
+    checksums = '{16'hffff, 16'h0000, 16'hfeff, 16'h0100, 16'h0001, 16'hfffe, 16'h8000, 16'h7fff};
+    foreach (checksums[c]) begin
+      headers.push_back(sw.header_for(sw.hosts[trap_host], 8'd2, checksums[c], rng));
+      traps_expected += LANES;
+    end
+
+    axi_sync();
+    traffic_on = 1;
+    for (int lane = 0; lane < LANES; lane++) foreach (headers[i]) script[lane].push_back(headers[(i + 7 * lane) % headers.size()]);
+    drain();
+    $display("trap_miss: %0d trapped misses, %0d expected", trap_misses, traps_expected);
+    if (trap_misses != traps_expected) fail($sformatf("%0d trapped misses, expected %0d", trap_misses, traps_expected));
+  endtask
+
+  // a key held in the ways (IPv4) or pairs (IPv6) set in `units`, each copy with its own MAC
+  function automatic int key_in_units(bit ipv6, logic [ADJ_WAYS-1:0] units);
+    host_t host;
+    int h;
+    int attempts;
+    bit free;
+    attempts = 0;
+    do begin
+      host = sw.random_host(ipv6, sw.valid_subnets[0], -1);
+      host.installed = 0;
+      h = sw.add_host(host);
+      sw.clear_words(h, h);
+      free = 1;
+      for (int way = 0; way < ADJ_WAYS; way++) if (!tables.word_free(way, sw.host_index(host, way))) free = 0;
+      attempts++;
+      if (attempts > 50) fail("bench fault: no key with a free word in every way");
+    end while (!free);
+    for (int unit = 0; unit < ADJ_WAYS; unit++) begin
+      host_t copy;
+      int c;
+      if (!units[unit]) continue;
+      copy = host;
+      copy.mac = {8'h02, 40'(rng.next64())};
+      copy.installed = 1;
+      copy.slot = unit;
+      c = sw.add_host(copy);
+      sw.install_bucket(c);
+      if (ipv6) void'(sw.write_pair(unit, sw.host_index(host, 2 * unit), sw.even_word(copy), sw.odd_word(copy)));
+      else void'(sw.write_word(unit, sw.host_index(host, unit), sw.ipv4_word(copy)));
+    end
+    return h;
+  endfunction
+
+  // bit 3 of one lane's status, read and compared
+  task automatic expect_multi_hit(int lane, bit value, string label);
+    logic [31:0] status;
+    read_register(REG_STATUS + 12'(4 * lane), status);
+    if (status[MULTI_HIT] !== value) fail($sformatf("%s: lane %0d multi-hit flag reads %b, expected %b", label, lane,
+                                                    status[MULTI_HIT], value));
+  endtask
+
+  task automatic clear_status(int lane, logic [31:0] bits);
+    void'(sw.post_write(REG_STATUS + 12'(4 * lane), bits));
+    axi_sync();
+  endtask
+
+  task automatic send_and_settle(int lane, int h, int count);
+    for (int i = 0; i < count; i++) script[lane].push_back(sw.header_for(sw.hosts[h], 8'(2 + rng.below(254)), 16'(i), rng));
+    drain();
+    wait_cycles(12);
+  endtask
+
+  // Status bit 3: set by two hits, whatever the family, and by no single hit,
+  // sticky while idle, cleared by a write of 1 only, kept when a clear meets
+  // a set, cleared by a core reset and kept through an AXI reset. A header
+  // held ahead of the lookup's hand-off has not set it yet.
+  task automatic run_multi_hit();
+    int single4;
+    int single6;
+    int half6;
+    int double4;
+    int double6;
+    int plain;
+    logic [31:0] status;
+
+    sw.setup_subnets(2, 0);
+    single4 = key_in_units(0, 4'b0100);
+    single6 = key_in_units(1, 4'b0010);
+    double4 = key_in_units(0, 4'b1010);
+    double6 = key_in_units(1, 4'b0011);
+    plain = key_in_units(0, 4'b0001);
+
+    // an IPv6 key in pair 0 whose even word alone is also in pair 1
+    half6 = key_in_units(1, 4'b0001);
+    begin
+      logic [127:0] odd;
+      odd = sw.odd_word(sw.hosts[half6]);
+      odd[127] = 0;
+      void'(sw.write_pair(1, sw.host_index(sw.hosts[half6], 2), sw.even_word(sw.hosts[half6]), odd));
+    end
+    axi_sync();
+    traffic_on = 1;
+    for (int lane = 0; lane < LANES; lane++) clear_status(lane, 32'hf);
+
+    // single hits leave the flag clear on every lane
+    for (int lane = 0; lane < LANES; lane++) begin
+      script[lane].push_back(sw.header_for(sw.hosts[single4], 8'd64, 16'h1, rng));
+      script[lane].push_back(sw.header_for(sw.hosts[single6], 8'd64, 16'h2, rng));
+      script[lane].push_back(sw.header_for(sw.hosts[half6], 8'd64, 16'h3, rng));
+    end
+    drain();
+    wait_cycles(12);
+    for (int lane = 0; lane < LANES; lane++) expect_multi_hit(lane, 0, "single hits");
+
+    // two ways on lane 0, two pairs on lane 2
+    send_and_settle(0, double4, 1);
+    send_and_settle(2, double6, 1);
+    for (int lane = 0; lane < LANES; lane++) expect_multi_hit(lane, lane % 2 == 0, "two hits");
+
+    // sticky while idle, kept by a write of 0, cleared by a write of 1, for the written lane only
+    wait_cycles(500);
+    expect_multi_hit(0, 1, "idle");
+    clear_status(0, 32'h7);
+    expect_multi_hit(0, 1, "write of 0");
+    clear_status(0, 32'hffff_fff7);
+    expect_multi_hit(0, 1, "write of 0 with the other bits set");
+    clear_status(0, 32'h8);
+    expect_multi_hit(0, 0, "write of 1");
+    expect_multi_hit(2, 1, "write of 1 to another lane");
+    clear_status(2, 32'hf);
+
+    // lane 0's hit register still holds the two hits, and must not set the flag while idle
+    wait_cycles(200);
+    expect_multi_hit(0, 0, "idle after a clear");
+
+    // a clear that meets a stream of multi-hit headers leaves the flag set
+    pool[1].push_back(double4);
+    offer_percent[1] = 100;
+    wait_cycles(40);
+    for (int i = 0; i < 6; i++) begin
+      clear_status(1, 32'h8);
+      wait_cycles(30);
+      expect_multi_hit(1, 1, "clear under a stream of multi-hit headers");
+    end
+    pool[1].delete();
+    drain();
+
+    // held by a stall: fourteen descriptors wait behind a low desc_ready, so
+    // the multi-hit header cannot leave the lookup
+    clear_status(1, 32'h8);
+    expect_multi_hit(1, 0, "cleared before the stall");
+    ready_percent[3] = 0;
+    clear_status(3, 32'hf);
+    for (int i = 0; i < 14; i++) script[3].push_back(sw.header_for(sw.hosts[plain], 8'd64, 16'(i), rng));
+    script[3].push_back(sw.header_for(sw.hosts[double4], 8'd64, 16'h99, rng));
+    script[3].push_back(sw.header_for(sw.hosts[plain], 8'd64, 16'h9a, rng));
+    wait_cycles(60);
+    if (expected[3].size() < 15 || desc_valid[3] !== 1'b1) fail("bench fault: lane 3 does not hold the multi-hit header");
+    expect_multi_hit(3, 0, "header held by a stall");
+    clear_status(3, 32'h8);
+    wait_cycles(100);
+    expect_multi_hit(3, 0, "header held by a stall, after a clear");
+    ready_percent[3] = 100;
+    drain();
+    wait_cycles(12);
+    expect_multi_hit(3, 1, "header released by the stall");
+
+    // a core reset alone clears the flag, and the flag works again after it
+    for (int lane = 0; lane < LANES; lane++) script[lane].push_back(sw.header_for(sw.hosts[double6], 8'd64, 16'h5, rng));
+    drain();
+    wait_cycles(12);
+    for (int lane = 0; lane < LANES; lane++) expect_multi_hit(lane, 1, "before a core reset");
+    @(negedge core_clk);
+    core_rst_n = 0;
+    wait_cycles(6);
+    @(negedge core_clk);
+    core_rst_n = 1;
+    axi_sync();
+    for (int lane = 0; lane < LANES; lane++) expect_multi_hit(lane, 0, "after a core reset");
+    send_and_settle(1, double4, 1);
+    expect_multi_hit(1, 1, "first set after a core reset");
+
+    // an AXI reset alone keeps it
+    send_and_settle(3, double6, 1);
+    @(negedge core_clk);
+    axi_aborting = 1;
+    axi_rst_n = 0;
+    axi_sync();
+    wait_cycles(12);
+    @(negedge core_clk);
+    axi_rst_n = 1;
+    axi_aborting = 0;
+    sw.forget_stage();
+    read_check_first(REG_STATUS + 12'h4);
+    for (int lane = 0; lane < LANES; lane++) expect_multi_hit(lane, lane % 2 == 1, "after an AXI reset");
+    sw.status_read_all();
+    axi_sync();
+  endtask
+
   task automatic run_axi_regs();
     logic [31:0] value;
     logic [11:0] unmapped[12];
@@ -1910,7 +2143,7 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 400000;
     trace = $test$plusargs("trace");
-    model = new($test$plusargs("revision=a1"));
+    model = new();
     rng = new(seed);
     sw = new(rng);
     tables = sw.tables;
@@ -1939,6 +2172,8 @@
       "adjacency_load": run_adjacency_load();
       "actions": run_actions();
       "bank_conflict": run_bank_conflict();
+      "trap_miss": run_trap_miss();
+      "multi_hit": run_multi_hit();
       default: fail($sformatf("no run named %s", test_name));
     endcase
 
diff -ru a/tb/irb_lane_tb.sv b/tb/irb_lane_tb.sv
--- a/tb/irb_lane_tb.sv
+++ b/tb/irb_lane_tb.sv
@@ -297,6 +297,7 @@
         item.header = hdr_data;
         item.accepted = cycle;
         expected.push_back(item);
+        model.header_accepted(0, hdr_data, cycle);
         accepted_count++;
       end
       if (mreq_valid === 1'b1) begin
@@ -1359,11 +1360,88 @@
     if (stalls == 0) fail("the lane never ran out of credits");
   endtask
 
+  task automatic status_write(logic [3:0] bits);
+    void'(sw.post_write(REG_STATUS, {28'b0, bits}));
+    apply_writes();
+  endtask
+
+  task automatic expect_flag(bit value, string label);
+    if (cfg_status[3] !== value) fail($sformatf("%s: multi-hit flag is %b, expected %b", label, cfg_status[3], value));
+  endtask
+
+  // A status write clears bit 3 at the second edge after its strobe. Under a
+  // stream of multi-hit headers every cycle sets the flag, so once set it
+  // never reads 0, wherever the clears fall.
+  task automatic run_multi_hit();
+    int single;
+    int double;
+    bit took[$];
+    bit flag[$];
+    int strobes;
+    int first;
+    int last;
+
+    sw.setup_subnets(1, 0);
+    single = host_in_unit(0, 2, 0);
+    do double = host_in_two_units(0, 1, 3, 0); while (double < 0);
+    apply_writes();
+    traffic_on = 1;
+
+    // set, kept by a write of 0, cleared by a write of 1
+    script.push_back(sw.header_for(sw.hosts[double], 8'd64, 16'h1, rng));
+    drain();
+    expect_flag(1, "two hits");
+    status_write(4'b0111);
+    expect_flag(1, "write of 0");
+    status_write(4'b1000);
+    expect_flag(0, "write of 1");
+    wait_cycles(50);
+    expect_flag(0, "idle with two hits in the hit register");
+    script.push_back(sw.header_for(sw.hosts[single], 8'd64, 16'h2, rng));
+    drain();
+    expect_flag(0, "one hit");
+
+    // a stream of TTL traps sends no request, so the lane takes one in every cycle
+    for (int i = 0; i < 300; i++) script.push_back(sw.header_for(sw.hosts[double], 8'd0, 16'(i), rng));
+    strobes = 0;
+    fork
+      begin
+        wait_cycles(40);
+        for (int i = 0; i < 20; i++) begin
+          status_write(4'b1000);
+          strobes++;
+          wait_cycles(rng.below(6));
+        end
+      end
+      while (script.size() > 0 || hdr_valid === 1'b1) begin
+        @(posedge core_clk);
+        took.push_back(hdr_valid === 1'b1 && hdr_ready === 1'b1);
+        flag.push_back(cfg_status[3]);
+      end
+    join
+    drain();
+    first = -1;
+    last = -1;
+    foreach (took[i]) begin
+      if (took[i] && first < 0) first = i;
+      if (took[i]) last = i;
+    end
+    if (last - first + 1 != 300) fail("bench fault: the lane did not take a header in every cycle of the stream");
+    for (int i = first + 6; i <= last + 4 && i < flag.size(); i++) begin
+      if (flag[i] !== 1'b1) fail($sformatf("multi-hit flag read %b %0d cycles into a stream of multi-hit headers", flag[i],
+                                           i - first));
+    end
+    expect_flag(1, "after the stream");
+    status_write(4'b1000);
+    expect_flag(0, "write of 1 after the stream");
+    $display("multi_hit: %0d clears under a stream of %0d multi-hit headers", strobes, last - first + 1);
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "requests";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 100000;
-    model = new($test$plusargs("revision=a1"));
+    model = new();
     rng = new(seed);
     sw = new(rng);
     failed = 0;
@@ -1429,6 +1507,7 @@
       "adjacency_load": run_adjacency_load();
       "actions": run_actions();
       "credits": run_credits();
+      "multi_hit": run_multi_hit();
       default: fail($sformatf("no run named %s", test_name));
     endcase
 
