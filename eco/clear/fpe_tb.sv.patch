--- a/tb/fpe_tb.sv
+++ b/tb/fpe_tb.sv
@@ -1838,6 +1838,8 @@
     wait_quiet();
   endtask
 
+  `include "fpe_clear_tb.svh"
+
   initial begin
     string plus;
     for (int l = 0; l < LANES; l++) ing_desc[l] = '0;
@@ -1882,6 +1884,7 @@
       "random": test_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    clear_tests();
     finish_run();
   end
 
