--- a/rtl/fpe_shard_cfg.sv
+++ b/rtl/fpe_shard_cfg.sv
@@ -63,7 +63,7 @@
       OP_READ_POLICY: address_valid = address_s3[15:CLASS_W + 1] == '0 && class_in_range;
       OP_WRITE_PARAM: address_valid = address_s3[15:1] == '0;
       OP_READ_PARAM: address_valid = address_s3[15:1] == '0;
-      OP_READ_COUNTER: address_valid = address_s3 < 16'(SHARD_COUNTERS);
+      OP_READ_COUNTER, OP_READ_CLEAR_COUNTER: address_valid = address_s3 < 16'(SHARD_COUNTERS);
       default: address_valid = 1'b0;
     endcase
   end
@@ -124,7 +124,7 @@
   assign slot_s4 = {tail,
                     !error_s4 && opcode_s4 == OP_WRITE_PARAM,
                     !error_s4 && opcode_s4 == OP_READ_PARAM,
-                    !error_s4 && opcode_s4 == OP_READ_COUNTER,
+                    !error_s4 && (opcode_s4 == OP_READ_COUNTER || opcode_s4 == OP_READ_CLEAR_COUNTER),
                     address_s4};
 
   slot_t [10:5] slot_pipe;
@@ -164,6 +164,7 @@
   // counters
   logic [COUNTER_W-1:0] counters [SHARD_COUNTERS];
   logic [SHARD_COUNTERS-1:0] count;
+  logic [SHARD_COUNTERS-1:0] counter_clear;
   logic                      record_accept;
   logic                      record_drop;
 
@@ -181,6 +182,8 @@
     for (int counter = 0; counter < SHARD_COUNTERS; counter++) begin
       if (!reset_n) begin
         counters[counter] <= '0;
+      end else if (counter_clear[counter]) begin
+        counters[counter] <= COUNTER_W'(count[counter]);
       end else if (count[counter]) begin
         counters[counter] <= counters[counter] + COUNTER_W'(1);
       end
@@ -212,6 +215,20 @@
   logic                     reply_load;
   logic                     data_write_s10;
 
+  // stage 10: counter clears
+  // The opcode comes from the reply entry, which holds it until the reply is taken. Its bit 1 (entry
+  // bit 17) is set for READ_CLEAR_COUNTER and clear for READ_COUNTER. While the host is down a clear
+  // is dropped, because its reply will be discarded.
+  logic clear_s10;
+
+  assign clear_s10 = execute[10] && slot_s10.read_counter && entry_head[slot_s10.entry][17] && !host_down;
+
+  always_comb begin
+    for (int counter = 0; counter < SHARD_COUNTERS; counter++) begin
+      counter_clear[counter] = clear_s10 && slot_s10.address == 4'(counter);
+    end
+  end
+
   assign reply_pop = rep_valid && rep_ready;
   assign reply_load = complete[head] && (!rep_valid || rep_ready);
   assign data_write_s10 = slot_s10.read_counter || slot_s10.read_param || slot_s10.write_param;
