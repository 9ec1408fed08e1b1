--- a/model/fpe_model.sv
+++ b/model/fpe_model.sv
@@ -17,6 +17,8 @@
   localparam int CORE_RESET_GRACE = 6;
   localparam int EARLY_WORD_LIMIT = 96;
   localparam int RECORD_HOLD = 24;
+  localparam int CLEAR_STOPPED = 5;
+  localparam int CLEAR_DONE = 8;
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
 
   int unsigned mismatches;
@@ -378,11 +380,22 @@
     logic [31:0] data_low;
     logic [31:0] data_high;
     bit any_data;
+    bit counter;
     int holder;
     int serial;
     longint grant_edge;
   } reply_expect_t;
 
+  typedef struct {
+    logic [3:0] opcode;
+    logic [15:0] address;
+    logic [15:0] id;
+    logic [31:0] value;
+    longint low;
+    longint high;
+    bit certain;
+  } counter_reply_t;
+
   function automatic logic [63:0] halve_word(input logic [63:0] value, input int ticks);
     logic [63:0] out;
     for (int c = 0; c < 4; c++) out[16*c +: 16] = ticks >= 15 ? 16'd0 : value[16*c +: 16] >> ticks;
@@ -472,6 +485,16 @@
     bit counter_read_seen[9];
     logic [63:0] record_log[$];
 
+    // what clears took out of each counter, and the sum of their replies
+    longint taken_low[9];
+    longint taken_high[9];
+    logic [31:0] cleared[9];
+    int lost_clears[9];
+    logic [31:0] counter_total[9];
+    bit counter_total_exact[9];
+    counter_reply_t counter_replies[$];
+    counter_reply_t lost_log[$];
+
     function new(input int id, input longint age_origin);
       this.id = id;
       this.age_origin = age_origin;
@@ -479,6 +502,7 @@
       threshold = 16'd64;
       epoch_cycles = 24'd65536;
       foreach (counters[i]) counters[i] = '0;
+      foreach (cleared[i]) cleared[i] = '0;
       phases.delete();
       start_epochs(age_origin);
     endfunction
@@ -758,7 +782,8 @@
           else if (address == 1) r.data_low = {8'd0, epoch_cycles};
           else r.error = 1;
         end
-        OP_READ_COUNTER: begin
+        OP_READ_COUNTER, OP_READ_CLEAR_COUNTER: begin
+          r.counter = address <= 8;
           if (address <= 4) r.data_low = counters[address];
           else if (address <= 8) begin
             // counted by the insertion engine, whose timing is free
@@ -792,6 +817,71 @@
       return r;
     endfunction
 
+    // a counter's value at the slot, its events since the core reset less what earlier clears took out
+    function void counter_window(input reply_expect_t r, output longint low, output longint high);
+      int a;
+      a = int'(r.address);
+      low = longint'(r.data_low) - taken_high[a];
+      high = longint'(r.data_high) - taken_low[a];
+      if (low < 0) low = 0;
+    endfunction
+
+    function void counter_answer(input reply_expect_t r, input logic [31:0] value);
+      counter_reply_t c;
+      int a;
+      a = int'(r.address);
+      if (longint'(r.data_low) - longint'(value) > taken_low[a]) taken_low[a] = longint'(r.data_low) - longint'(value);
+      if (longint'(r.data_high) - longint'(value) < taken_high[a]) taken_high[a] = longint'(r.data_high) - longint'(value);
+      if (r.opcode == OP_READ_CLEAR_COUNTER) begin
+        taken_low[a] += longint'(value);
+        taken_high[a] += longint'(value);
+        cleared[a] += value;
+      end else begin
+        counter_total[a] = value + cleared[a];
+        counter_total_exact[a] = taken_low[a] == taken_high[a];
+      end
+      c.opcode = r.opcode;
+      c.address = r.address;
+      c.id = r.id;
+      c.value = value;
+      c.low = value;
+      c.high = value;
+      c.certain = 1;
+      counter_replies.push_back(c);
+    endfunction
+
+    // a clear whose reply was discarded, by its fate as clear_fate gives it
+    function void clear_discarded(input reply_expect_t r, input int fate);
+      counter_reply_t c;
+      longint low;
+      longint high;
+      int a;
+      if (fate == 2) return;
+      a = int'(r.address);
+      counter_window(r, low, high);
+      if (fate == 0) taken_low[a] += low;
+      taken_high[a] += high;
+      lost_clears[a]++;
+      c.opcode = r.opcode;
+      c.address = r.address;
+      c.id = r.id;
+      c.value = '0;
+      c.low = fate == 0 ? low : 0;
+      c.high = high;
+      c.certain = fate == 0;
+      lost_log.push_back(c);
+    endfunction
+
+    function bit reply_of(input logic [15:0] id, output counter_reply_t c);
+      foreach (counter_replies[i]) begin
+        if (counter_replies[i].id == id) begin
+          c = counter_replies[i];
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
     // checks one flow record; 1 means the flow is not known yet
     function int flow_record(input logic [63:0] word, input longint at, input bit lenient);
       tag_t tag;
@@ -885,6 +975,23 @@
       last_host_reset_release = -NEVER;
     endfunction
 
+    // a counter reply still due at a core reset, whose value is known only if no earlier clear of the counter is due
+    function reply_expect_t counter_grace(input int index);
+      reply_expect_t r;
+      longint low;
+      longint high;
+      r = replies[index];
+      r.holder = -1;
+      shards[r.shard].counter_window(r, low, high);
+      r.data_low = 32'(low);
+      r.data_high = 32'(high);
+      for (int i = 0; i < index; i++) begin
+        if (replies[i].shard == r.shard && replies[i].counter && replies[i].address == r.address &&
+            replies[i].opcode == OP_READ_CLEAR_COUNTER) r.any_data = 1;
+      end
+      return r;
+    endfunction
+
     function void core_reset(input longint at);
       for (int i = 0; i < LANES; i++) begin
         lost_in_reset += waiting[i].size() + flying[i].size();
@@ -911,6 +1018,7 @@
       foreach (replies[i]) begin
         grace_replies.push_back(replies[i]);
         grace_replies[grace_replies.size()-1].holder = -1;
+        if (replies[i].counter) grace_replies[grace_replies.size()-1] = counter_grace(i);
       end
       replies.delete();
       host_reset_seen = 0;
@@ -943,6 +1051,9 @@
       w.asserted = at;
       w.released = -1;
       host_windows.push_back(w);
+      foreach (replies[i]) begin
+        if (replies[i].opcode == OP_READ_CLEAR_COUNTER && replies[i].counter) shards[replies[i].shard].clear_discarded(replies[i], 0);
+      end
       replies.delete();
       early_words.delete();
       host_reset_seen = 1;
@@ -970,6 +1081,18 @@
       return state;
     endfunction
 
+    // 0: a clear granted at the edge took effect, 1: either, 2: it found the host down
+    function int clear_fate(input longint grant);
+      int fate;
+      fate = 0;
+      foreach (host_windows[i]) begin
+        if (host_windows[i].asserted + 1 < grant) continue;
+        if (host_windows[i].asserted - grant <= CLEAR_STOPPED) fate = 2;
+        else if (host_windows[i].asserted - grant < CLEAR_DONE && fate == 0) fate = 1;
+      end
+      return fate;
+    endfunction
+
     // credits certainly and possibly free at a grant edge
     function void credits_at(input longint at, output int fewest, output int most);
       int held;
@@ -1171,6 +1294,7 @@
       holders.push_back(h);
       r.holder = holders.size() - 1;
       if (!discard) replies.push_back(r);
+      else if (r.opcode == OP_READ_CLEAR_COUNTER && r.counter) shards[s.shard].clear_discarded(r, clear_fate(s.grant_edge));
     endfunction
 
     function bit reply_matches(input reply_expect_t r, input logic [63:0] word);
@@ -1183,6 +1307,9 @@
     function int take_word(input logic [63:0] word, input longint at, input bit late);
       int sh;
       int result;
+      reply_expect_t wanted;
+      longint low;
+      longint high;
       sh = int'(word[59:57]);
       if (at <= grace_until) begin
         foreach (grace_replies[i]) begin
@@ -1197,11 +1324,17 @@
         TLM_REPLY: begin
           foreach (replies[i]) begin
             if (replies[i].shard == sh) begin
-              if (!reply_matches(replies[i], word)) begin
+              wanted = replies[i];
+              if (wanted.counter) begin
+                shards[sh].counter_window(replies[i], low, high);
+                wanted.data_low = 32'(low);
+                wanted.data_high = 32'(high);
+              end
+              if (!reply_matches(wanted, word)) begin
                 fail($sformatf("reply %016h from shard %0d, expected error %0d opcode %0d id %04h data %0d..%0d", word,
-                               sh, replies[i].error, replies[i].opcode, replies[i].id, replies[i].data_low,
-                               replies[i].data_high));
+                               sh, wanted.error, wanted.opcode, wanted.id, wanted.data_low, wanted.data_high));
               end
+              if (replies[i].counter) shards[sh].counter_answer(replies[i], word[31:0]);
               if (replies[i].opcode == OP_READ_COUNTER && !replies[i].error && replies[i].address <= 8) begin
                 shards[sh].last_counter_read[replies[i].address] = word[31:0];
                 shards[sh].counter_read_seen[replies[i].address] = 1;
@@ -1294,9 +1427,10 @@
       logic [31:0] dropped;
       for (int s = 0; s < SHARDS; s++) begin
         if (!(shards[s].counter_read_seen[5] && shards[s].counter_read_seen[6] && shards[s].counter_read_seen[8])) continue;
-        inserted = shards[s].last_counter_read[5];
-        evicted = shards[s].last_counter_read[6];
-        dropped = shards[s].last_counter_read[8];
+        if (!(shards[s].counter_total_exact[5] && shards[s].counter_total_exact[6] && shards[s].counter_total_exact[8])) continue;
+        inserted = shards[s].counter_total[5];
+        evicted = shards[s].counter_total[6];
+        dropped = shards[s].counter_total[8];
         if (!host_reset_seen) begin
           if (dropped != 0) fail($sformatf("shard %0d: %0d flow records dropped with no host reset", s, dropped));
           if (inserted != shards[s].insert_record_edges.size())
