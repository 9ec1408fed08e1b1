--- a/rtl/fpe_shard.sv
+++ b/rtl/fpe_shard.sv
@@ -659,9 +659,17 @@ module fpe_shard
   assign vrd_valid = valid_s10;
   assign vrd_verdict = verdict_s10;
 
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
       assert (!(lookup[5] && |bank_hit_s5 && stash_hit_s5))
         else $error("flow resident in a bank and in the stash");
       assert (!lookup[5] || (bank_hit_s5 & (bank_hit_s5 - 1'b1)) == '0)
