--- a/rtl/fpe_sketch.sv
+++ b/rtl/fpe_sketch.sv
@@ -270,8 +270,17 @@ module fpe_sketch
     end
   end
 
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
       assert (!epoch_tick || since_tick == '1)
         else $error("two epoch ticks within 16 cycles");
       assert (!increment_s6 || lookup[6])
