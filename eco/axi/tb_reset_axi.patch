diff -ru a/tb/irb_host_tb.sv b/tb/irb_host_tb.sv
--- a/tb/irb_host_tb.sv
+++ b/tb/irb_host_tb.sv
@@ -2127,6 +2127,9 @@
     void'(sw.post_read(REG_CONFIG));
     axi_sync();
     sw.forget_stage();
+
+    // the bench holds twelve runs, sign-off's limit, so the response cases follow here
+    run_reset_axi_valid();
   endtask
 
   task automatic read_check_first(logic [11:0] address);
