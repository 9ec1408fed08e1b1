  // counter clears

  task automatic push_counter(input int lane, input int shard, input logic [3:0] opcode, input int address,
                              output int id);
    id = next_id;
    push_config(lane, shard, opcode, 16'(address), 64'd0);
  endtask

  function automatic bit answered(input int shard, input int id);
    counter_reply_t reply;
    return model.shards[shard].reply_of(16'(id), reply);
  endfunction

  function automatic logic [31:0] answer(input int shard, input int id);
    counter_reply_t reply;
    if (model.shards[shard].reply_of(16'(id), reply)) return reply.value;
    fail($sformatf("shard %0d: no reply to counter request %04h", shard, 16'(id)));
    return '0;
  endfunction

  task automatic counter_now(input int shard, input logic [3:0] opcode, input int address, output logic [31:0] value);
    int id;
    push_counter(shard % LANES, shard, opcode, address, id);
    wait_quiet_lanes(4'(1 << (shard % LANES)));
    value = answer(shard, id);
  endtask

  // events since the core reset that are in no clear's reply and not in the last read
  function automatic longint counter_gap(input int shard, input int address, input longint events);
    return events - longint'(model.shards[shard].cleared[address]) - longint'(model.shards[shard].last_counter_read[address]);
  endfunction

  task automatic clear_policies(input int shard);
    queue_config(shard, OP_WRITE_PARAM, 16'd0, 64'd1);
    set_policy(shard, 1, make_policy(4095, 20000, 0, 0, 0, 1));
    set_policy(shard, 2, make_policy(0, 0, 0, 0, 1, 0));
    set_policy(shard, 3, make_policy(0, 0, 0, 0, 2, 0));
  endtask

  // a core reset in each part of a clear's way, from its grant to its reply
  task automatic clear_core_reset();
    int id;
    logic [31:0] value;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 3; i++) push_lookup(1, key_on_shard(5), 64, 0, 0);
      push_counter(1, 5, OP_READ_CLEAR_COUNTER, 0, id);
      while (!lanes_sent(4'b0010)) @(posedge core_clk);
      wait_cycles(3 * k);
      pulse_core_reset(fraction(), 8);
      wait_clear();
      wait_quiet();
      for (int i = 0; i < 2; i++) push_lookup(1, key_on_shard(5), 64, 0, 0);
      push_counter(1, 5, OP_READ_COUNTER, 0, id);
      wait_quiet();
      value = answer(5, id);
      if (value != 2) fail($sformatf("core reset %0d cycles after a clear: counter 0 reads %0d after two lookups", 3 * k, value));
    end
  endtask

  // lookups in the slots on either side of a clear, for each verdict counter
  task automatic clear_beside_lookups();
    key_t resident[$];
    int classes[$];
    int id;
    logic [31:0] first;
    logic [31:0] second;

    clear_policies(1);
    flush_configs();
    resident.push_back(key_on_shard(1));
    classes.push_back(1);
    make_resident(resident, classes, 1);
    for (int address = 0; address <= 4; address++) begin
      counter_now(1, OP_READ_CLEAR_COUNTER, address, first);
      for (int side = 0; side < 2; side++) begin
        case (address)
          1: push_lookup(1, resident[0], 64, 1, 0);
          4: push_lookup(1, key_on_shard(1), 64, 3, 0);
          default: push_lookup(1, key_on_shard(1), 64, 2, 0);
        endcase
        if (side == 0) push_counter(1, 1, OP_READ_CLEAR_COUNTER, address, id);
      end
      wait_quiet_lanes(4'b0010);
      counter_now(1, OP_READ_COUNTER, address, second);
      first = answer(1, id);
      if (first != 1 || second != 1)
        fail($sformatf("counter %0d: clear between two lookups returned %0d, then a read %0d (expected 1 and 1)", address,
                       first, second));
    end
  endtask

  // Trains of a clear and three more slots are swept across an insertion step and the eviction step at
  // the end of a displacement chain. The engine takes only free slots, so a step that waits for the
  // train is counted in the cycle in which the clear takes effect.
  localparam int INSERT_FIRST = 2;
  localparam int EVICT_FIRST = 35;
  localparam int SWEEP = 10;

  task automatic clear_beside_records();
    key_t mates[$];
    key_t filler[$];
    int classes[$];
    int ids[2];
    logic [31:0] values[3];
    logic [31:0] unused;
    int mate;
    int early;
    int address;
    int first;
    string event_name;

    clear_policies(2);
    flush_configs();
    filler.push_back(key_on_shard(2));
    classes.push_back(1);
    make_resident(filler, classes, 1);
    slot_mates(2, WAYS + 2 * SWEEP, mates);
    for (int i = 0; i < WAYS; i++) make_resident(mates[i:i], classes, 1);
    mate = WAYS;

    for (int kind = 0; kind < 2; kind++) begin
      address = kind == 0 ? 5 : 6;
      first = kind == 0 ? INSERT_FIRST : EVICT_FIRST;
      event_name = kind == 0 ? "insertion" : "eviction";
      early = 0;
      counter_now(2, OP_READ_CLEAR_COUNTER, address, unused);
      for (int k = 0; k < SWEEP; k++) begin
        push_lookup(2, mates[mate++], 64, 1, 0);
        push_idle(2, first + k);
        push_counter(2, 2, OP_READ_CLEAR_COUNTER, address, ids[0]);
        if (kind == 0) push_counter(2, 2, OP_READ_CLEAR_COUNTER, address, ids[1]);
        else push_lookup(2, filler[0], 64, 1, 0);
        for (int i = 0; i < 2; i++) push_lookup(2, filler[0], 64, 1, 0);
        wait_quiet_lanes(4'b0100);
        wait_cycles(60);
        counter_now(2, OP_READ_CLEAR_COUNTER, address, values[2]);
        values[0] = answer(2, ids[0]);
        values[1] = kind == 0 ? answer(2, ids[1]) : 32'd0;
        if (values[0] != 0) early++;
        if (values[0] + values[1] + values[2] != 1)
          fail($sformatf("counter %0d, train %0d cycles after the flow: one %s counted as %0d + %0d + %0d", address,
                         first + k, event_name, values[0], values[1], values[2]));
      end
      $display("clear: %s counted before the clear in %0d of %0d trains", event_name, early, SWEEP);
      if (early == 0 || early == SWEEP)
        fail($sformatf("counter %0d: the trains did not straddle the %s", address, event_name));
    end
  endtask

  // dropped insertion requests in the slots on either side of a clear, the queue held full by a busy shard
  task automatic clear_beside_drops();
    key_t filler[$];
    key_t fresh[$];
    key_t beside[2];
    int classes[$];
    int id;
    int dropped;
    logic [31:0] first;
    logic [31:0] second;

    clear_policies(3);
    flush_configs();
    filler.push_back(key_on_shard(3));
    classes.push_back(1);
    make_resident(filler, classes, 1);
    counter_now(3, OP_READ_CLEAR_COUNTER, 7, first);
    for (int i = 0; i < 6; i++) fresh.push_back(key_on_shard(3));
    foreach (beside[i]) beside[i] = key_on_shard(3);

    for (int i = 0; i < 4; i++) push_lookup(3, filler[0], 1, 1, 0);
    foreach (fresh[i]) push_lookup(3, fresh[i], 64, 1, 0);
    for (int i = 0; i < 2; i++) push_lookup(3, filler[0], 1, 1, 0);
    push_lookup(3, beside[0], 64, 1, 0);
    push_counter(3, 3, OP_READ_CLEAR_COUNTER, 7, id);
    push_lookup(3, beside[1], 64, 1, 0);
    for (int i = 0; i < 8; i++) push_lookup(3, filler[0], 1, 1, 0);
    wait_quiet_lanes(4'b1000);
    wait_cycles(200);
    counter_now(3, OP_READ_COUNTER, 7, second);
    first = answer(3, id);

    dropped = 0;
    foreach (fresh[i]) if (model.shards[3].flows[tag_of(fresh[i])].insert_records == 0) dropped++;
    foreach (beside[i]) begin
      if (model.shards[3].flows[tag_of(beside[i])].insert_records != 0)
        fail($sformatf("request %0d beside the clear was inserted from a full queue", i));
    end
    $display("clear: %0d of six requests dropped ahead of the clear", dropped);
    if (dropped == 0) fail("no request dropped ahead of the clear, so the queue was not full");
    if (first != 32'(dropped + 1) || second != 1)
      fail($sformatf("counter 7: clear after %0d dropped requests returned %0d, then a read %0d (expected %0d and 1)",
                     dropped + 1, first, second, dropped + 1));
  endtask

  task automatic clear_twice();
    int ids[2];
    logic [31:0] value;
    for (int i = 0; i < 5; i++) push_lookup(0, key_on_shard(4), 64, 0, 0);
    push_counter(0, 4, OP_READ_CLEAR_COUNTER, 0, ids[0]);
    push_counter(0, 4, OP_READ_CLEAR_COUNTER, 0, ids[1]);
    push_lookup(0, key_on_shard(4), 64, 0, 0);
    wait_quiet_lanes(4'b0001);
    counter_now(4, OP_READ_COUNTER, 0, value);
    if (answer(4, ids[0]) != 5 || answer(4, ids[1]) != 0 || value != 1)
      fail($sformatf("two clears after five lookups returned %0d and %0d, then a read %0d after one more (expected 5, 0, 1)",
                     answer(4, ids[0]), answer(4, ids[1]), value));
  endtask

  // A clear refused for want of a credit clears nothing. Every reply entry of the shard holds a clear
  // first, so that the refused slot finds the opcode of a clear in its stale entry.
  task automatic clear_refused();
    int id;
    logic [31:0] value;
    for (int i = 0; i < REPLY_CREDITS; i++) queue_config(6, OP_READ_CLEAR_COUNTER, 16'd0, 64'd0);
    flush_configs();
    for (int i = 0; i < 3; i++) push_lookup(2, key_on_shard(6), 64, 0, 0);
    tlm_mode = 0;
    for (int l = 0; l < LANES; l++) push_config(l, l, OP_READ_PARAM, 16'd0, 64'd0);
    wait_lanes(4'hF);
    push_counter(2, 6, OP_READ_CLEAR_COUNTER, 0, id);
    wait_lanes(4'b0100);
    tlm_mode = 1;
    wait_quiet();
    counter_now(6, OP_READ_COUNTER, 0, value);
    if (answered(6, id)) fail("a clear with no credit free was answered");
    if (value != 3) fail($sformatf("counter 0 reads %0d after three lookups and a refused clear", value));
  endtask

  // Two clears are executed and wait in the telemetry FIFO, and a third would take effect with the
  // host down. The host reset discards all three replies, and exactly the counts of the first two are lost.
  task automatic clear_host_reset();
    key_t window[$];
    int classes[$];
    int ids[3];
    int id;
    longint lost[9];
    longint gap;
    int inserted;
    int recorded;

    clear_policies(0);
    for (int address = 0; address <= 8; address++) queue_config(0, OP_READ_CLEAR_COUNTER, 16'(address), 64'd0);
    flush_configs();
    for (int i = 0; i < 2; i++) begin
      window.push_back(key_on_shard(0));
      classes.push_back(1);
      class_of[window[i]] = 1;
    end

    tlm_mode = 0;
    for (int i = 0; i < 5; i++) push_lookup(0, key_on_shard(0), 64, 2, 0);
    push_counter(0, 0, OP_READ_CLEAR_COUNTER, 0, ids[0]);
    for (int i = 0; i < 3; i++) push_lookup(0, key_on_shard(0), 64, 2, 0);
    push_counter(0, 0, OP_READ_CLEAR_COUNTER, 3, ids[1]);
    wait_lanes(4'b0001);
    wait_cycles(30);
    push_counter(0, 0, OP_READ_CLEAR_COUNTER, 2, ids[2]);
    while (!lanes_sent(4'b0001)) @(posedge core_clk);
    wait_cycles(2);
    fork
      pulse_host_reset(4);
      begin
        #(host_period * 0.5);
        foreach (window[i]) push_lookup(0, window[i], 64, 1, 0);
      end
    join
    tlm_mode = 1;
    wait_quiet();
    wait_cycles(HOST_DRAIN_CYCLES + 20);
    for (int i = 0; i < 2; i++) push_lookup(0, key_on_shard(0), 64, 2, 0);
    make_resident(window, classes, 0);
    push_counter(0, 0, OP_READ_CLEAR_COUNTER, 8, id);
    wait_quiet_lanes(4'b0001);
    for (int address = 0; address <= 8; address++) queue_config(0, OP_READ_COUNTER, 16'(address), 64'd0);
    flush_configs();

    foreach (ids[i]) if (answered(0, ids[i])) fail($sformatf("clear %0d answered across a host reset", i));
    foreach (lost[i]) lost[i] = 0;
    lost[0] = 5;
    lost[3] = 8;
    for (int address = 0; address <= 4; address++) begin
      gap = counter_gap(0, address, longint'(model.shards[0].counters[address]));
      if (gap != lost[address])
        fail($sformatf("counter %0d: %0d counts missing after a host reset, expected %0d", address, gap, lost[address]));
    end
    if (model.shards[0].lost_log.size() != 2) fail($sformatf("the model lost %0d clears", model.shards[0].lost_log.size()));

    // the two flows inserted while the host was down: records dropped and counted
    inserted = 0;
    recorded = 0;
    foreach (window[i]) begin
      if (status_of(window[i]) == RESIDENT) inserted++;
      recorded += model.shards[0].flows[tag_of(window[i])].insert_records;
    end
    gap = counter_gap(0, 5, inserted);
    if (gap != 0) fail($sformatf("counter 5: %0d of %0d insertions missing after a host reset", gap, inserted));
    gap = counter_gap(0, 8, inserted - recorded);
    if (gap != 0) fail($sformatf("counter 8: %0d of %0d dropped records missing", gap, inserted - recorded));
    if (answer(0, id) != 32'(inserted - recorded))
      fail($sformatf("counter 8: the first clear after a host reset returned %0d, %0d records dropped", answer(0, id),
                     inserted - recorded));
    $display("clear: host reset lost counts %0d and %0d, %0d records dropped", lost[0], lost[3], inserted - recorded);
  endtask

  // no address out of range clears anything
  task automatic clear_out_of_range();
    key_t resident[$];
    int classes[$];
    logic [15:0] addresses[$];

    clear_policies(7);
    flush_configs();
    resident.push_back(key_on_shard(7));
    classes.push_back(1);
    make_resident(resident, classes, 1);
    for (int i = 0; i < 3; i++) begin
      push_lookup(3, resident[0], 64, 1, 0);
      push_lookup(3, key_on_shard(7), 64, 2, 0);
      push_lookup(3, key_on_shard(7), 64, 3, 0);
    end
    wait_quiet();
    addresses = '{16'd9, 16'd10, 16'd15, 16'h0013, 16'h0020, 16'h0108, 16'h8000, 16'hFFFF};
    for (int b = 4; b < 16; b++) addresses.push_back(16'(1 << b));
    foreach (addresses[i]) queue_config(7, OP_READ_CLEAR_COUNTER, addresses[i], 64'd0);
    flush_configs();
    for (int address = 0; address <= 8; address++) queue_config(7, OP_READ_COUNTER, 16'(address), 64'd0);
    flush_configs();
    for (int address = 0; address <= 4; address++) begin
      if (model.shards[7].last_counter_read[address] != model.shards[7].counters[address])
        fail($sformatf("counter %0d reads %0d after %0d events and clears out of range", address,
                       model.shards[7].last_counter_read[address], model.shards[7].counters[address]));
    end
  endtask

  task automatic test_clear_directed();
    clear_core_reset();
    clear_beside_lookups();
    clear_beside_records();
    clear_beside_drops();
    clear_twice();
    clear_refused();
    clear_host_reset();
    clear_out_of_range();
  endtask

  // requests of one flow dropped for a full queue, as a range: none if every request was inserted, all of
  // them if none was, otherwise unknown
  task automatic dropped_requests(input int shard, output longint low, output longint high);
    flow_entry flow;
    int inserts;
    low = 0;
    high = 0;
    foreach (model.shards[shard].flows[tag]) begin
      flow = model.shards[shard].flows[tag];
      inserts = flow.insert_records;
      if (inserts == 0 && (flow.hits > 0 || flow.status == RESIDENT)) inserts = 1;
      if (inserts == 0) begin
        low += flow.requests_total;
        high += flow.requests_total;
      end else if (flow.requests_total > inserts) begin
        high += flow.requests_total - inserts;
      end
    end
  endtask

  // Clears of every counter of every shard, interleaved with lookups, insertions, evictions, dropped
  // requests and a host reset that drops flow records, then a read of each counter. The clears' replies
  // and the read must add up to the events that the model and the telemetry saw.
  task automatic test_clear_sustained();
    key_t regular[SHARDS][$];
    key_t mates[SHARDS][$];
    key_t window[$];
    key_t keys[$];
    int classes[$];
    int sh;
    int roll;
    longint events[9];
    longint low;
    longint high;
    longint total;
    int dropped_records;
    int exact;
    int clears[9];
    longint all_events[9];

    wait_quiet();
    pulse_core_reset(fraction(), 8);
    wait_clear();
    wait_quiet();
    for (int s = 0; s < SHARDS; s++) begin
      clear_policies(s);
      set_policy(s, 1, make_policy(1024, 3000, 1000, 0, 0, 1));
    end
    flush_configs();
    for (int s = 0; s < SHARDS; s++) begin
      slot_mates(s, WAYS + 2, mates[s]);
      for (int i = 0; i < 3; i++) regular[s].push_back(key_on_shard(s));
      for (int i = 0; i < 3; i++) keys.push_back(regular[s][i]);
      for (int i = 0; i < WAYS; i++) keys.push_back(mates[s][i]);
    end
    foreach (keys[i]) classes.push_back(1);
    make_resident(keys, classes, 1);

    // lookups of every color, new flows, evictions, and clears and reads under backpressure
    tlm_mode = 2;
    tlm_ready_percent = 60;
    for (int c = 0; c < 1200; c++) begin
      for (int l = 0; l < LANES; l++) begin
        sh = l + LANES * pick(0, 1);
        roll = pick(1, 100);
        if (c == 300 || c == 700) begin
          push_lookup(l, mates[l][WAYS + c / 500], 64, 1, 0);
          push_lookup(l, mates[l + LANES][WAYS + c / 500], 64, 1, 0);
        end else if (roll <= 50) push_lookup(l, regular[sh][pick(0, 2)], pick(100, 1500), 1, pick(0, 300));
        else if (roll <= 60) push_lookup(l, key_on_shard(sh), pick(64, 1500), 2, pick(0, 300));
        else if (roll <= 68) push_lookup(l, key_on_shard(sh), pick(64, 1500), 3, pick(0, 300));
        else if (roll <= 72) push_lookup(l, key_on_shard(sh), 64, 1, pick(0, 300));
        else if (roll <= 76) push_config(l, sh, OP_READ_CLEAR_COUNTER, 16'(pick(0, 8)), 64'd0);
        else if (roll <= 77) push_config(l, sh, OP_READ_COUNTER, 16'(pick(0, 8)), 64'd0);
        else push_idle(l, 1);
      end
    end
    wait_lanes(4'hF);

    // each shard busy in every slot while new flows turn heavy, so that requests are dropped
    for (int half = 0; half < 2; half++) begin
      for (int l = 0; l < LANES; l++) begin
        sh = l + LANES * half;
        for (int i = 0; i < 4; i++) push_lookup(l, regular[sh][0], 1, 1, 0);
        for (int i = 0; i < 6; i++) push_lookup(l, key_on_shard(sh), 64, 1, 0);
        for (int i = 0; i < 2; i++) push_lookup(l, regular[sh][1], 1, 1, 0);
        push_config(l, sh, OP_READ_CLEAR_COUNTER, 16'd7, 64'd0);
        for (int i = 0; i < 8; i++) push_lookup(l, regular[sh][2], 1, 1, 0);
      end
      wait_lanes(4'hF);
    end

    // flow records dropped while the host is down, with no clear in flight
    tlm_mode = 1;
    wait_quiet();
    wait_cycles(200);
    wait_quiet();
    fork
      pulse_host_reset(4);
      begin
        #(host_period * 0.5);
        for (int s = 0; s < SHARDS; s++) begin
          window.push_back(key_on_shard(s));
          class_of[window[s]] = 1;
          push_lookup(s % LANES, window[s], 64, 1, 0);
        end
      end
    join
    wait_quiet();
    wait_cycles(HOST_DRAIN_CYCLES + 20);
    classes.delete();
    foreach (window[i]) classes.push_back(1);
    make_resident(window, classes, 0);

    tlm_mode = 2;
    for (int c = 0; c < 400; c++) begin
      for (int l = 0; l < LANES; l++) begin
        sh = l + LANES * pick(0, 1);
        roll = pick(1, 100);
        if (roll <= 40) push_lookup(l, regular[sh][pick(0, 2)], pick(100, 1500), 1, pick(0, 300));
        else if (roll <= 50) push_lookup(l, key_on_shard(sh), pick(64, 1500), 2, pick(0, 300));
        else if (roll <= 58) push_config(l, sh, OP_READ_CLEAR_COUNTER, 16'(pick(0, 8)), 64'd0);
        else push_idle(l, 1);
      end
    end
    wait_lanes(4'hF);
    tlm_mode = 1;
    wait_quiet();
    wait_cycles(300);
    for (int s = 0; s < SHARDS; s++) read_counters(s);
    flush_configs();

    foreach (all_events[i]) begin
      all_events[i] = 0;
      clears[i] = 0;
    end
    exact = 0;
    for (int s = 0; s < SHARDS; s++) begin
      dropped_records = 0;
      foreach (window[i]) begin
        if (shard_of(window[i]) == s && status_of(window[i]) == RESIDENT &&
            model.shards[s].flows[tag_of(window[i])].insert_records == 0) dropped_records++;
      end
      for (int c = 0; c <= 4; c++) events[c] = longint'(model.shards[s].counters[c]);
      events[5] = model.shards[s].insert_record_edges.size() + dropped_records;
      events[6] = model.shards[s].evict_record_edges.size();
      events[8] = dropped_records;
      dropped_requests(s, low, high);
      if (low == high) exact++;
      for (int c = 0; c <= 8; c++) begin
        if (model.shards[s].lost_clears[c] != 0) fail($sformatf("shard %0d counter %0d: a clear was lost", s, c));
        total = longint'(model.shards[s].cleared[c]) + longint'(model.shards[s].last_counter_read[c]);
        if (c == 7) begin
          if (total < low || total > high)
            fail($sformatf("shard %0d counter 7: clears and the read add up to %0d, %0d to %0d requests dropped", s, total,
                           low, high));
          events[7] = total;
        end else if (total != events[c]) begin
          fail($sformatf("shard %0d counter %0d: clears and the read add up to %0d, %0d events", s, c, total, events[c]));
        end
        all_events[c] += events[c];
      end
      foreach (model.shards[s].counter_replies[i]) begin
        if (model.shards[s].counter_replies[i].opcode == OP_READ_CLEAR_COUNTER) clears[model.shards[s].counter_replies[i].address]++;
      end
    end
    for (int c = 0; c <= 8; c++) begin
      $display("clear: counter %0d, %0d events on eight shards, %0d clears answered", c, all_events[c], clears[c]);
      if (all_events[c] == 0 || clears[c] == 0) fail($sformatf("counter %0d: no events or no clear in the sustained run", c));
    end
    $display("clear: dropped requests known exactly on %0d of eight shards", exact);
  endtask

  task automatic clear_tests();
    string plus;
    if (!$value$plusargs("clear=%s", plus)) return;
    case (plus)
      "directed": test_clear_directed();
      "sustained": test_clear_sustained();
      default: fail($sformatf("unknown clear test %s", plus));
    endcase
  endtask
