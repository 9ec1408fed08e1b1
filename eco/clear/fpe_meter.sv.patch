--- a/rtl/fpe_meter.sv
+++ b/rtl/fpe_meter.sv
@@ -473,9 +473,17 @@ module fpe_meter
     bank_out_bucket_s11 <= bank_out_bucket_s10;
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
       assert ((bank_way_s5 & (bank_way_s5 - 1'b1)) == '0)
         else $error("bank channel on more than one way");
       assert (!bank_write_s5 || (bank_way_s5 != '0 && (bank_way_s5 & (bank_way_s5 - 1'b1)) == '0))
