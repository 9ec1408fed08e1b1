--- a/rtl/fpe_insert.sv
+++ b/rtl/fpe_insert.sv
@@ -343,9 +343,17 @@ module fpe_insert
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
       assert (!step_s5 || state == FLIGHT)
         else $error("insertion step decided outside its flight");
       assert (!(step_s5 && moving && |hit_s5))
