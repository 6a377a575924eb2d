diff -ru a/rtl/top/irb_host.sv b/rtl/top/irb_host.sv
--- a/rtl/top/irb_host.sv
+++ b/rtl/top/irb_host.sv
@@ -342,6 +342,8 @@
   logic [31:0]           request_data;
   logic                  acknowledge;
   logic [TABLE_BITS-1:0] stage;
+  logic                  bvalid;
+  logic                  rvalid;
 
   irb_axi_slave u_axi_slave (
     .clk             (axi_clk),
@@ -355,13 +357,13 @@
     .s_axi_wready    (s_axi_wready),
     .s_axi_wdata     (s_axi_wdata),
     .s_axi_wstrb     (s_axi_wstrb),
-    .s_axi_bvalid    (s_axi_bvalid),
+    .s_axi_bvalid    (bvalid),
     .s_axi_bready    (s_axi_bready),
     .s_axi_bresp     (s_axi_bresp),
     .s_axi_arvalid   (s_axi_arvalid),
     .s_axi_arready   (s_axi_arready),
     .s_axi_araddr    (s_axi_araddr),
-    .s_axi_rvalid    (s_axi_rvalid),
+    .s_axi_rvalid    (rvalid),
     .s_axi_rready    (s_axi_rready),
     .s_axi_rdata     (s_axi_rdata),
     .s_axi_rresp     (s_axi_rresp),
@@ -374,6 +376,11 @@
     .lane_status     (cfg_status)
   );
 
+  // responses drop with the reset pin, since the synchronized reset clears
+  // them only two axi edges after the pin is sampled low
+  assign s_axi_bvalid = bvalid & axi_rst_n;
+  assign s_axi_rvalid = rvalid & axi_rst_n;
+
   irb_host_config u_config (
     .clk              (core_clk),
     .rst_n            (top_rst_n),
