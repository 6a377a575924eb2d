diff -ru a/model/irb_model_pkg.sv b/model/irb_model_pkg.sv
--- a/model/irb_model_pkg.sv
+++ b/model/irb_model_pkg.sv
@@ -225,7 +225,12 @@
     status_events events[LANES][4];
     status_clear_t clears[$];
 
-    function new(bit a1 = 0);
+    // The multi-hit flag is set as a header leaves the lookup, before its
+    // descriptor is sent, so headers still in a lane may have set it.
+    header_t in_flight[LANES][$];
+    longint in_flight_accepted[LANES][$];
+
+    function new(bit a1 = 1);
       revision_a1 = a1;
       unknown_reads = 0;
       for (int i = 0; i < 8; i++) begin
@@ -669,8 +674,17 @@
     endfunction
 
     // status
+    function void header_accepted(int lane, header_t header, longint accepted);
+      in_flight[lane].push_back(header);
+      in_flight_accepted[lane].push_back(accepted);
+    endfunction
+
     function void record_events(int lane, logic [3:0] bits, longint accepted, longint sent);
       status_event_t event_times;
+      if (in_flight[lane].size() > 0) begin
+        void'(in_flight[lane].pop_front());
+        void'(in_flight_accepted[lane].pop_front());
+      end
       event_times.accepted = accepted;
       event_times.sent = sent;
       for (int bit_index = 0; bit_index < 4; bit_index++) begin
@@ -706,6 +720,18 @@
           if (event_times.accepted <= answered && !cleared_for_sure) may[bit_index] = 1;
         end
       end
+      if (revision_a1) begin
+        int reads_before;
+        reads_before = unknown_reads;
+        foreach (in_flight[lane][i]) begin
+          outcome_queue_t outcomes;
+          bit unknown;
+          if (in_flight_accepted[lane][i] > answered) continue;
+          outcomes = lookup(in_flight[lane][i], in_flight_accepted[lane][i], answered, unknown);
+          foreach (outcomes[o]) if (outcomes[o].events[MULTI_HIT]) may[MULTI_HIT] = 1;
+        end
+        unknown_reads = reads_before;
+      end
     endfunction
 
     // Core reset at edge `edge_index`: CONFIG and every status bit return to
@@ -719,6 +745,8 @@
         for (int bit_index = 0; bit_index < 4; bit_index++) begin
           events[lane][bit_index].events.delete();
         end
+        in_flight[lane].delete();
+        in_flight_accepted[lane].delete();
       end
     endfunction
 
