diff -ru a/rtl/lane/irb_lane.sv b/rtl/lane/irb_lane.sv
--- a/rtl/lane/irb_lane.sv
+++ b/rtl/lane/irb_lane.sv
@@ -208,10 +208,14 @@
     .head_pop            (pending_pop)
   );
 
-  irb_lane_output u_output (
+  irb_lane_output #(
+    .WAYS (ADJ_WAYS)
+  ) u_output (
     .core_clk           (core_clk),
     .reset_n            (reset_n),
     .scan_en            (scan_en),
+    .result_take        (result_take),
+    .result_hit         (result_hit),
     .pending_ready      (pending_ready),
     .pending_descriptor (pending_descriptor),
     .pending_events     (pending_events),
diff -ru a/rtl/lane/irb_lane_output.sv b/rtl/lane/irb_lane_output.sv
--- a/rtl/lane/irb_lane_output.sv
+++ b/rtl/lane/irb_lane_output.sv
@@ -1,10 +1,15 @@
 module irb_lane_output
   import irb_pkg::*;
-(
+#(
+  parameter int WAYS = ADJ_WAYS
+) (
   input  logic                 core_clk,
   input  logic                 reset_n,
   input  logic                 scan_en,
 
+  input  logic                 result_take,
+  input  logic [WAYS-1:0]      result_hit,
+
   input  logic                 pending_ready,
   input  logic [DESC_BITS-1:0] pending_descriptor,
   input  logic [2:0]           pending_events,
@@ -36,6 +41,8 @@
   (* keep *)
   logic [3:0]           clear_bits;
   logic [2:0]           status;
+  logic                 multi_hit_set;
+  logic                 multi_hit;
 
   // Two-entry skid buffer. The head drives the port, and the spare takes the
   // entry that arrives while the head is held. The pending buffer moves an
@@ -95,8 +102,7 @@
   end
 
   // Status is set as the descriptor is taken, and a set wins over a clear in
-  // the same cycle. Bit 3 is reserved, but its write data is registered with
-  // the others so that the A1 multi-hit flag finds it on a flop.
+  // the same cycle.
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       clear_valid <= 1'b0;
@@ -119,7 +125,20 @@
     end
   end
 
-  assign cfg_status = {1'b0, status};
+  // Multi-hit flag, set as the lookup result stage hands on a header that hit
+  // two or more ways. The hit register is clock gated and keeps stale hits
+  // while the lane is idle, so the stage's take qualifies it.
+  assign multi_hit_set = result_take & (|(result_hit & (result_hit - 1'b1)));
+
+  always_ff @(posedge core_clk) begin
+    if (!reset_n) begin
+      multi_hit <= 1'b0;
+    end else begin
+      multi_hit <= (multi_hit & !(clear_valid & clear_bits[3])) | multi_hit_set;
+    end
+  end
+
+  assign cfg_status = {multi_hit, status};
 
 `ifndef SYNTHESIS
   // checks start once a reset has been held for three edges, since control
diff -ru a/rtl/top/irb_bank_compare.sv b/rtl/top/irb_bank_compare.sv
--- a/rtl/top/irb_bank_compare.sv
+++ b/rtl/top/irb_bank_compare.sv
@@ -41,8 +41,8 @@
   assign egress = hit0 ? entry0[MAC_EGRESS_LSB +: EGRESS_BITS] :
                   hit1 ? entry1[MAC_EGRESS_LSB +: EGRESS_BITS] : '0;
 
-  // a miss floods whatever key_flags says; the flag is still carried to the response
-  assign action = (hit0 || hit1) ? (remote ? RSP_REMOTE : RSP_LOCAL) : RSP_FLOOD;
+  // a miss is trapped when the request's flag carries the adjacency entry's no_flood bit
+  assign action = (hit0 || hit1) ? (remote ? RSP_REMOTE : RSP_LOCAL) : (key_flags ? RSP_TRAP : RSP_FLOOD);
 
   // response register
   irb_clock_gate u_response_gate (
