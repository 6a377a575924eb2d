diff -ru a/tb/irb_host_tb.sv b/tb/irb_host_tb.sv
--- a/tb/irb_host_tb.sv
+++ b/tb/irb_host_tb.sv
@@ -1905,6 +1905,144 @@
     end
   endtask
 
+  // A CONFIG write, then a STATUS read, waits for its response with BREADY or
+  // RREADY at 0 while axi_rst_n falls 0 to 11 AXI cycles after the transfer.
+  // BVALID and RVALID must be 0 after every AXI edge that samples the pin
+  // low, and no response may appear after the release without a new transfer.
+  task automatic run_reset_axi_valid();
+    string access_name[2];
+    string channel_name[2];
+    int high_edges[2][2];
+    int rises[2][2];
+    int late_edges[2][2];
+    int low_edges[2];
+    int after_edges[2];
+    int high_total;
+    int rise_total;
+    int late_total;
+    int release_edges;
+
+    access_name = '{"CONFIG write", "STATUS read"};
+    channel_name = '{"BVALID", "RVALID"};
+    release_edges = 12;
+    void'(sw.post_write(REG_CONFIG, 32'h0));
+    axi_sync();
+
+    for (int access = 0; access < 2; access++) begin
+      low_edges[access] = 0;
+      after_edges[access] = 0;
+      for (int channel = 0; channel < 2; channel++) begin
+        high_edges[access][channel] = 0;
+        rises[access][channel] = 0;
+        late_edges[access][channel] = 0;
+      end
+
+      for (int distance = 0; distance < 12; distance++) begin
+        int ticket;
+        int pulse;
+        bit address_done;
+        bit data_done;
+        bit seen_high;
+        longint transfer_edge;
+        logic response[2];
+        logic previous[2];
+        string during[2];
+        string after[2];
+
+        // the response is never taken
+        if (access == 0) ticket = sw.post_write(REG_CONFIG, 32'h0, 4'hf, 0, 0, AXI_TIMEOUT);
+        else ticket = sw.post_read(REG_STATUS, AXI_TIMEOUT);
+        address_done = 0;
+        data_done = access == 1;
+        while (!address_done || !data_done) begin
+          @(axi_sampled);
+          if (access == 0) begin
+            if (seen_awvalid === 1'b1 && seen_awready === 1'b1) address_done = 1;
+            if (seen_wvalid === 1'b1 && seen_wready === 1'b1) data_done = 1;
+          end else if (seen_arvalid === 1'b1 && seen_arready === 1'b1) begin
+            address_done = 1;
+          end
+        end
+        transfer_edge = axi_edge_number;
+
+        // the pin falls a quarter cycle after AXI edge transfer + distance, and the master is reset with the slave
+        repeat (distance) @(axi_sampled);
+        @(negedge core_clk);
+        axi_aborting = 1;
+        axi_rst_n = 0;
+        s_axi_awvalid = 0;
+        s_axi_wvalid = 0;
+        s_axi_bready = 0;
+        s_axi_arvalid = 0;
+        s_axi_rready = 0;
+        @(axi_sampled);
+        if (axi_low_edge != transfer_edge + 2 * distance + 2) fail("bench fault: the AXI reset was sampled at another edge");
+        previous = '{seen_bvalid, seen_rvalid};
+        during = '{"", ""};
+        after = '{"", ""};
+        seen_high = 0;
+
+        // Pass k sees the outputs after AXI edge A + k - 1. The pin is sampled
+        // low at A to A + pulse - 1, for 4 to 6 cycles, the minimum pulse first.
+        pulse = 4 + distance % 3;
+        for (int k = 1; k <= pulse + release_edges; k++) begin
+          if (k == pulse) begin
+            @(negedge core_clk);
+            axi_rst_n = 1;
+            axi_aborting = 0;
+          end
+          @(axi_sampled);
+          response = '{seen_bvalid, seen_rvalid};
+          for (int channel = 0; channel < 2; channel++) begin
+            if (response[channel] !== 1'b0) seen_high = 1;
+            if (k <= pulse) begin
+              during[channel] = $sformatf("%s%b", during[channel], response[channel]);
+              if (response[channel] !== 1'b0) high_edges[access][channel]++;
+              if (response[channel] === 1'b1 && previous[channel] !== 1'b1) rises[access][channel]++;
+            end else begin
+              after[channel] = $sformatf("%s%b", after[channel], response[channel]);
+              if (response[channel] !== 1'b0) late_edges[access][channel]++;
+            end
+            previous[channel] = response[channel];
+          end
+        end
+        low_edges[access] += pulse;
+        after_edges[access] += release_edges;
+        if (access == 0 ? !sw.write_results[ticket].dropped : !sw.read_results[ticket].dropped) begin
+          fail("bench fault: a held response was taken");
+        end
+        if (seen_high) begin
+          $display("reset_axi_valid: %s, reset %0d AXI cycles after the transfer for %0d cycles: BVALID %s then %s, RVALID %s then %s",
+                   access_name[access], distance, pulse, during[0], after[0], during[1], after[1]);
+        end
+      end
+
+      // the slave answers as usual afterwards
+      void'(sw.post_read(REG_CONFIG));
+      void'(sw.post_read(REG_STATUS, 2));
+      void'(sw.post_write(REG_CONFIG, 32'h0, 4'hf, 0, 0, 2));
+      axi_sync();
+    end
+
+    high_total = 0;
+    rise_total = 0;
+    late_total = 0;
+    for (int access = 0; access < 2; access++) begin
+      for (int channel = 0; channel < 2; channel++) begin
+        $display("reset_axi_valid: %s: %s at 1 after %0d of %0d edges that sample axi_rst_n low, %0d rises, at 1 after %0d of %0d edges past the release",
+                 access_name[access], channel_name[channel], high_edges[access][channel], low_edges[access], rises[access][channel],
+                 late_edges[access][channel], after_edges[access]);
+        high_total += high_edges[access][channel];
+        rise_total += rises[access][channel];
+        late_total += late_edges[access][channel];
+      end
+    end
+    if (high_total + late_total > 0) begin
+      fail($sformatf("BVALID or RVALID at 1 after %0d edges that sample axi_rst_n low (%0d rises) and after %0d edges past the release",
+                     high_total, rise_total, late_total));
+    end
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -1933,6 +2071,7 @@
       "latency": run_latency();
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
+      "reset_axi_valid": run_reset_axi_valid();
       "axi_regs": run_axi_regs();
       "table_writes": run_table_writes();
       "backpressure": run_backpressure();
