--- a/rtl/fpe_shard_cfg.sv
+++ b/rtl/fpe_shard_cfg.sv
@@ -305,9 +305,17 @@ module fpe_shard_cfg
     end
   end
 
-  // checks
+  // checks from the first clearing edge, before which the power-up state is
+  // undefined: at the top the shard's reset is a synchronized copy, which
+  // asserts at an edge
+  bit cleared = 1'b0;
+
+  always_ff @(posedge clock) begin
+    if (!reset_n) cleared <= 1'b1;
+  end
+
   always_ff @(posedge clock) begin
-    if (reset_n) begin
+    if (reset_n && cleared) begin
       assert (!execute[4] || !allocated[tail])
         else $error("reply without a free queue entry");
       assert (!execute[10] || allocated[slot_s10.entry])
