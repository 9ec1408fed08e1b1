--- a/rtl/fpe_pkg.sv
+++ b/rtl/fpe_pkg.sv
@@ -78,6 +78,7 @@
   localparam logic [3:0] OP_WRITE_PARAM = 4'd3;
   localparam logic [3:0] OP_READ_PARAM = 4'd4;
   localparam logic [3:0] OP_READ_COUNTER = 4'd5;
+  localparam logic [3:0] OP_READ_CLEAR_COUNTER = 4'd6;
 
   // policy entry
   localparam int POLICY_W = 57;
