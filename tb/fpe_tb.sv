`timescale 1ns/1ps

module fpe_tb;

  import fpe_pkg::*;
  import fpe_model::*;

  // clocks and resets
  real core_period = 1.25;
  real host_period = 2.0;
  real host_stretch = 1.0;
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;

  // Both resets fall just after time zero. A simulator sees no edge in an
  // initial low value, and the reset synchronizers must clear from any
  // power-up state.
  initial begin
    #0.01;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
  end

  logic [LANES-1:0] ing_valid = '0;
  logic [LANES-1:0] ing_ready;
  logic [135:0] ing_desc [LANES];
  logic [LANES-1:0] vrd_valid;
  logic [11:0] vrd_verdict [LANES];
  logic tlm_valid;
  logic tlm_ready = 1'b0;
  logic [63:0] tlm_data;
  logic [39:0] scan_out;

  fpe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_desc(ing_desc[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_desc(ing_desc[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_desc(ing_desc[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_desc(ing_desc[3]),
    .vrd0_valid(vrd_valid[0]),
    .vrd0_verdict(vrd_verdict[0]),
    .vrd1_valid(vrd_valid[1]),
    .vrd1_verdict(vrd_verdict[1]),
    .vrd2_valid(vrd_valid[2]),
    .vrd2_verdict(vrd_verdict[2]),
    .vrd3_valid(vrd_valid[3]),
    .vrd3_verdict(vrd_verdict[3]),
    .tlm_valid(tlm_valid),
    .tlm_ready(tlm_ready),
    .tlm_data(tlm_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  engine_model model;
  string test_name = "workload";
  int seed = 1;
  longint edge_count;
  longint host_edges;
  longint watchdog_edges = 200000;
  longint pbuf_offset;

  // stimulus queues, one per lane
  typedef struct {
    bit idle;
    int cycles;
    logic [135:0] desc;
    int age;
  } stim_t;

  stim_t stim [LANES][$];
  int idle_left [LANES];
  bit holding [LANES];
  bit taken [LANES];
  int tlm_mode = 1;
  int tlm_ready_percent = 100;
  int next_id;
  logic [135:0] pending_configs[$];

  // reset state seen by the monitors
  bit core_down = 1'b1;
  bit clearing;
  longint core_release_edge;
  realtime core_assert_time;
  realtime last_host_edge_time = -1.0;
  int core_host_edges;
  bit core_assert_on_edge;
  int words_held_to_clear;
  bit host_down = 1'b1;
  longint reset_host_edge;
  int stalls [LANES];

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic key_t random_key();
    logic [127:0] raw;
    raw = {$urandom, $urandom, $urandom, $urandom};
    return raw[KEY_W-1:0];
  endfunction

  function automatic key_t key_on_shard(input int shard);
    return key_for_hash(random_key(), hash_t'(shard), hash_t'(7));
  endfunction

  function automatic int shard_of(input key_t key);
    return int'(hash_shard(key_hash(key)));
  endfunction

  function automatic tag_t tag_of(input key_t key);
    return hash_tag(key_hash(key));
  endfunction

  function automatic residency_t status_of(input key_t key);
    int sh;
    tag_t tag;
    sh = shard_of(key);
    tag = tag_of(key);
    if (!model.shards[sh].flows.exists(tag)) return ABSENT;
    return model.shards[sh].flows[tag].status;
  endfunction

  // the flow's meter state when the model knows it exactly
  function automatic bit meter_of(input key_t key, output meter_t meter);
    int sh;
    tag_t tag;
    sh = shard_of(key);
    tag = tag_of(key);
    meter = '0;
    if (!model.shards[sh].flows.exists(tag)) return 0;
    if (model.shards[sh].flows[tag].status != RESIDENT || model.shards[sh].flows[tag].states.size() != 1) return 0;
    meter = model.shards[sh].flows[tag].states[0].meter;
    return 1;
  endfunction

  function automatic policy_t make_policy(input int rate, input int burst, input int yellow, input int exceed,
                                          input int miss, input bit insert);
    policy_t p;
    p.rate = 12'(rate);
    p.burst = 20'(burst);
    p.yellow = 20'(yellow);
    p.exceed_action = 2'(exceed);
    p.miss_action = 2'(miss);
    p.insert_enable = insert;
    return p;
  endfunction

  function automatic logic [12:0] stamp(input int age);
    return 13'(edge_count + pbuf_offset - longint'(age));
  endfunction

  // extended time the engine will give a stamp accepted at the next edge
  function automatic logic [15:0] time_of(input logic [12:0] ts);
    if (!model.time_loaded) return {3'b000, ts};
    return extend_time(model.time_value + 16'(edge_count + 1 - model.time_edge), ts);
  endfunction

  int class_of[key_t];

  // bytes that conform after the refill at t, plus one when above is set
  function automatic int probe_length(input key_t key, input logic [15:0] t, input bit above);
    meter_t m;
    policy_t p;
    logic [15:0] last;
    logic [27:0] refilled;
    int sh;
    int cls;
    if (!meter_of(key, m)) begin
      fail($sformatf("probe of flow %012h whose state is not known exactly", tag_of(key)));
      return 64;
    end
    sh = shard_of(key);
    cls = class_of[key];
    p = decode_policy(model.shards[sh].policy[class_slot(5'(cls))]);
    refilled = meter_refill(m, t, p, 1'b0, last);
    return int'(refilled >> 8) + (above ? 1 : 0);
  endfunction

  // stimulus helpers
  task automatic push_desc(input int lane, input logic [135:0] desc, input int age);
    stim_t item;
    item.idle = 0;
    item.cycles = 0;
    item.desc = desc;
    item.age = age;
    stim[lane].push_back(item);
  endtask

  task automatic push_idle(input int lane, input int cycles);
    stim_t item;
    if (cycles <= 0) return;
    item.idle = 1;
    item.cycles = cycles;
    item.desc = '0;
    item.age = -1;
    stim[lane].push_back(item);
  endtask

  task automatic push_lookup(input int lane, input key_t key, input int length, input int cls, input int age);
    push_desc(lane, make_policed(key, 14'(length), 5'(cls), 13'd0), age);
  endtask

  task automatic push_stamped(input int lane, input key_t key, input int length, input int cls, input logic [12:0] ts);
    push_desc(lane, make_policed(key, 14'(length), 5'(cls), ts), -1);
  endtask

  task automatic queue_config(input int shard, input logic [3:0] opcode, input logic [15:0] address,
                              input logic [63:0] data);
    pending_configs.push_back(make_config(shard, opcode, address, 16'(next_id), data));
    next_id++;
  endtask

  task automatic set_policy(input int shard, input int cls, input policy_t p);
    queue_config(shard, OP_WRITE_POLICY, 16'(cls), encode_policy(p));
  endtask

  // lane k mod 4 carries shards k and k + 4, so batches never contend
  task automatic flush_configs();
    logic [135:0] desc;
    while (pending_configs.size() > 0) begin
      for (int i = 0; i < REPLY_CREDITS && pending_configs.size() > 0; i++) begin
        desc = pending_configs.pop_front();
        push_desc(int'(desc[DESC_PROTO_LSB +: 3]) % LANES, desc, -1);
      end
      wait_quiet();
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit lanes_sent(input bit [3:0] mask);
    for (int l = 0; l < LANES; l++) begin
      if (mask[l] && (stim[l].size() > 0 || holding[l] || idle_left[l] > 0)) return 0;
    end
    return 1;
  endfunction

  function automatic bit lanes_done(input bit [3:0] mask);
    if (!lanes_sent(mask)) return 0;
    for (int l = 0; l < LANES; l++) if (mask[l] && model.lane_busy(l)) return 0;
    return 1;
  endfunction

  task automatic wait_lanes(input bit [3:0] mask);
    while (!lanes_done(mask)) @(posedge core_clk);
    wait_cycles(2);
  endtask

  task automatic wait_idle();
    wait_lanes(4'hF);
  endtask

  // everything answered, every reply taken and every credit back
  task automatic wait_quiet_lanes(input bit [3:0] mask);
    int saved;
    saved = tlm_mode;
    tlm_mode = 1;
    wait_lanes(mask);
    while (model.outstanding_replies() > 0 || model.early_words.size() > 0) @(posedge core_clk);
    wait_cycles(CREDIT_RETURN_MAX + 8);
    tlm_mode = saved;
  endtask

  task automatic wait_quiet();
    wait_quiet_lanes(4'hF);
  endtask

  task automatic wait_edge(input longint at);
    while (edge_count < at) @(posedge core_clk);
    #(core_period * 0.25);
  endtask

  task automatic read_counters(input int shard);
    for (int a = 0; a <= 8; a++) queue_config(shard, OP_READ_COUNTER, 16'(a), 64'd0);
  endtask

  // sends each flow until it hits, from a warm-up with idle gaps
  task automatic make_resident(input key_t keys[$], input int classes[$], input int threshold);
    int lane;
    int missing;
    foreach (keys[i]) class_of[keys[i]] = classes[i];
    for (int round = 0; round < threshold; round++) begin
      foreach (keys[i]) begin
        lane = shard_of(keys[i]) % LANES;
        push_lookup(lane, keys[i], 64, classes[i], pick(0, 200));
        push_idle(lane, 3);
      end
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_idle();
      wait_cycles(40);
      missing = 0;
      foreach (keys[i]) begin
        if (status_of(keys[i]) != RESIDENT) begin
          lane = shard_of(keys[i]) % LANES;
          push_lookup(lane, keys[i], 64, classes[i], pick(0, 200));
          push_idle(lane, 3);
          missing++;
        end
      end
      if (missing == 0) break;
    end
    wait_idle();
    foreach (keys[i]) begin
      if (status_of(keys[i]) != RESIDENT)
        fail($sformatf("flow %012h on shard %0d was not inserted after its warm-up", tag_of(keys[i]), shard_of(keys[i])));
    end
  endtask

  // core monitor
  always @(posedge core_clk) begin
    logic [11:0] sampled [4];
    edge_count++;
    for (int l = 0; l < LANES; l++) sampled[l] = vrd_verdict[l];

    // Registers hold their power-up state until the clearing edge of the
    // power-up reset, so outputs are judged from the edge after it.
    if (edge_count > RESET_CLEAR_EDGE) model.edge_step(edge_count, vrd_valid, sampled);

    for (int l = 0; l < LANES; l++) begin
      if (ing_valid[l] && !ing_ready[l]) stalls[l]++;
      if (core_down) begin
        if (ing_ready[l] && edge_count > 1) fail($sformatf("lane %0d ready during core reset at edge %0d", l, edge_count));
      end else if (clearing) begin
        if (ing_ready[l] && edge_count < core_release_edge + CLEAR_CYCLES)
          fail($sformatf("lane %0d ready %0d cycles after core reset release, before the clear", l,
                         edge_count - core_release_edge));
      end else if (!ing_ready[l] && model.lane_blocked[l] < edge_count - 8) begin
        fail($sformatf("lane %0d ready low at edge %0d with no contention on the lane", l, edge_count));
      end
    end
    if (clearing && !core_down) begin
      if (ing_ready != '0) begin
        if (ing_ready != '1) fail($sformatf("lanes leave the clear at different edges (ready %b)", ing_ready));
        clearing = 0;
        model.clear_done(edge_count);
      end else if (edge_count > core_release_edge + CLEAR_CYCLES + 12) begin
        fail($sformatf("ready still low %0d cycles after core reset release", edge_count - core_release_edge));
        clearing = 0;
        model.clear_done(edge_count);
      end
    end

    for (int l = 0; l < LANES; l++) begin
      taken[l] = ing_valid[l] && ing_ready[l];
      if (taken[l]) model.accept(l, ing_desc[l], edge_count);
    end

    if (edge_count > watchdog_edges) begin
      $display("MISMATCH watchdog: run still going at edge %0d", edge_count);
      $display("BENCH FAIL");
      $finish;
    end
    if (mismatches >= 50) begin
      $display("BENCH FAIL: %0d mismatches, run stopped", mismatches);
      $finish;
    end
  end

  // inputs change a fifth of a period after the edge, clear of any gated clock
  always @(posedge core_clk) begin
    #(core_period * 0.2);
    drive_lanes();
  end

  task automatic drive_lanes();
    stim_t item;
    logic [135:0] desc;
    for (int l = 0; l < LANES; l++) begin
      if (holding[l] && taken[l]) holding[l] = 0;
      if (!holding[l]) begin
        if (idle_left[l] > 0) begin
          idle_left[l]--;
          ing_valid[l] = 1'b0;
        end else if (stim[l].size() > 0) begin
          item = stim[l].pop_front();
          if (item.idle) begin
            idle_left[l] = item.cycles - 1;
            ing_valid[l] = 1'b0;
          end else begin
            desc = item.desc;
            if (item.age >= 0) desc[DESC_TS_LSB +: TS_W] = stamp(item.age);
            ing_desc[l] = desc;
            ing_valid[l] = 1'b1;
            holding[l] = 1;
          end
        end else begin
          ing_valid[l] = 1'b0;
        end
      end
    end
  endtask

  // host monitor, then the tlm_ready driver
  bit last_valid;
  bit last_taken;
  logic [63:0] last_data;
  longint last_reset_host_edge = -1;

  always @(posedge host_clk) begin
    host_edges++;
    last_host_edge_time = $realtime;

    // A host edge at the instant of a core reset's assertion may be taken by
    // the synchronizer as either side of it. It is not counted, and the FIFO
    // may then be emptied one edge sooner.
    if (core_down) begin
      if ($realtime == core_assert_time) core_assert_on_edge = 1;
      else core_host_edges++;
    end
    if (!host_rst_n) begin
      if (tlm_valid && host_edges > 1) fail($sformatf("tlm_valid high during host reset at host edge %0d", host_edges));
    end else if (core_down && core_host_edges > RESET_CLEAR_EDGE) begin
      if (tlm_valid) fail($sformatf("tlm_valid high at host edge %0d after a core reset's assertion", core_host_edges));
    end
    if (host_rst_n && last_valid && !last_taken && last_reset_host_edge < host_edges - 1 &&
        (!core_down || core_host_edges <= RESET_CLEAR_EDGE - int'(core_assert_on_edge))) begin
      if (!tlm_valid || tlm_data != last_data) begin
        if (core_down)
          fail($sformatf("telemetry word %016h withdrawn at host edge %0d after a core reset's assertion", last_data,
                         core_host_edges));
        else fail($sformatf("telemetry word %016h withdrawn or changed before it was taken", last_data));
      end else if (core_down && core_host_edges == RESET_CLEAR_EDGE - int'(core_assert_on_edge)) begin
        words_held_to_clear++;
      end
    end
    if (host_rst_n && tlm_valid && tlm_ready) model.telemetry(tlm_data, edge_count);
    last_valid = host_rst_n && tlm_valid;
    last_taken = tlm_ready;
    last_data = tlm_data;
  end

  always @(posedge host_clk) begin
    #(host_period * 0.2);
    case (tlm_mode)
      0: tlm_ready = 1'b0;
      1: tlm_ready = 1'b1;
      default: tlm_ready = pick(1, 100) <= tlm_ready_percent;
    endcase
  end

  // resets
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_down = 1;
    clearing = 0;
    core_assert_time = $realtime;
    core_host_edges = 0;
    core_assert_on_edge = last_host_edge_time == $realtime;
    model.core_assert(edge_count);
    #0.001;
    if (ing_ready != '0) fail($sformatf("ingL_ready %b did not fall as the core reset was asserted", ing_ready));
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_down = 0;
    clearing = 1;
    core_release_edge = edge_count;
    model.core_release(edge_count);
  endtask

  task automatic assert_host_reset();
    host_rst_n = 1'b0;
    host_down = 1;
    model.host_reset(edge_count);
    last_reset_host_edge = host_edges + 1;
    #0.001;
    if (tlm_valid) fail("tlm_valid did not fall as the host reset was asserted");
  endtask

  task automatic release_host_reset();
    host_rst_n = 1'b1;
    host_down = 0;
    model.host_release(edge_count);
    last_reset_host_edge = host_edges + 1;
  endtask

  // core reset at a fraction of a cycle after the next edge, for a whole number of cycles
  task automatic pulse_core_reset(input real fraction, input int cycles);
    @(posedge core_clk);
    #(fraction * core_period);
    assert_core_reset();
    #(cycles * core_period);
    release_core_reset();
  endtask

  task automatic pulse_host_reset(input int cycles);
    assert_host_reset();
    #(cycles * host_period);
    release_host_reset();
  endtask

  task automatic wait_clear();
    while (clearing || core_down) @(posedge core_clk);
  endtask

  task automatic power_on();
    model = new();
    model.host_reset(0);
    fork
      begin
        #(host_period * 6.3);
        release_host_reset();
      end
      begin
        #(core_period * 16.4);
        release_core_reset();
      end
    join
    wait_clear();
    model.host_reset_seen = 0;
    wait_cycles(8);
  endtask

  // known answers of the hash generator, way indices, refill and time extension
  task automatic self_check();
    meter_t m;
    policy_t p;
    logic [15:0] last;
    logic [27:0] refilled;
    hash_t h;
    h = key_hash(104'h0123456789abcdef0123456789);
    if (h != 74'h1f63c91fdf99522bab4) fail($sformatf("model hash %019h of the reference key", h));
    if (way_index(hash_base(h), hash_tag(h), 1) != 7'd126 || way_index(hash_base(h), hash_tag(h), 2) != 7'd93 ||
        way_index(hash_base(h), hash_tag(h), 3) != 7'd6)
      fail("model way indices of the reference key");
    if ((key_hash(key_for_hash(random_key(), 74'h2_0000_0000_0000_0005, 74'h3_0000_0000_0000_00FF)) &
         74'h3_0000_0000_0000_00FF) != 74'h2_0000_0000_0000_0005)
      fail("model key solver");
    m = '0;
    m.rate = 12'd2048;
    m.last = 16'd1000;
    p = make_policy(2048, 4000, 0, 0, 0, 0);
    refilled = meter_refill(m, 16'd900, p, 1'b0, last);
    if (refilled != 0 || last != 16'd1000) fail("model refill with a negative elapsed time");
    refilled = meter_refill(m, 16'd1010, p, 1'b0, last);
    if (refilled != 28'd20480 || last != 16'd1010) fail("model refill over 10 ticks");
    if (extend_time(16'h1FF0, 13'h0010) != 16'h2010 || extend_time(16'h2010, 13'h1FF0) != 16'h1FF0)
      fail("model time extension across the 13-bit wrap");
  endtask

  task automatic finish_run();
    tlm_mode = 1;
    wait_quiet();
    wait_cycles(500);
    for (int s = 0; s < SHARDS; s++) read_counters(s);
    flush_configs();
    model.finish(edge_count);
    model.check_record_counters();
    if (!model.contended) $display("FIGURE latency_cycles %0d", model.max_latency);
    $display("run %s: %0d cycles, %0d verdicts, %0d replies, %0d flow records, %0d descriptors lost in core resets",
             test_name, edge_count, model.verdicts, model.replies_taken, model.records_taken, model.lost_in_reset);
    if (mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", mismatches);
    $finish;
  endtask

  key_t pool [SHARDS][$];
  int heavy_phases;

  task automatic push_config(input int lane, input int shard, input logic [3:0] opcode, input logic [15:0] address,
                             input logic [63:0] data);
    push_desc(lane, make_config(shard, opcode, address, 16'(next_id), data), -1);
    next_id++;
  endtask

  function automatic real fraction();
    return 0.05 + 0.9 * real'($urandom % 1000) / 1000.0;
  endfunction

  function automatic int records_of(input int shard, input logic [3:0] kind);
    int n;
    n = 0;
    foreach (model.shards[shard].record_log[i]) if (model.shards[shard].record_log[i][63:60] == kind) n++;
    return n;
  endfunction

  // flows whose four slots coincide: same shard, base index and tag fold
  task automatic slot_mates(input int shard, input int count, output key_t keys[$]);
    logic [6:0] base;
    logic [6:0] fold;
    logic [63:0] raw;
    tag_t tag;
    hash_t wanted;
    base = 7'($urandom);
    fold = 7'($urandom);
    keys.delete();
    for (int i = 0; i < count; i++) begin
      raw = {$urandom, $urandom};
      tag = raw[47:0];
      tag[6:0] = tag[6:0] ^ fold7(tag) ^ fold;
      wanted = {16'($urandom), tag, base, 3'(shard)};
      keys.push_back(key_for_hash(random_key(), wanted, (74'd1 << 58) - 1));
    end
  endtask

  task automatic test_workload();
    key_t keys[$];
    int classes[$];
    key_t key;
    int sh;
    int cls;
    int roll;
    longint start;
    int counted;
    realtime window_start;
    realtime window_end;

    for (int s = 0; s < SHARDS; s++) begin
      queue_config(s, OP_WRITE_PARAM, 16'd0, 64'd2);
      set_policy(s, 1, make_policy(4095, 6000, 1500, 0, 0, 1));
      set_policy(s, 2, make_policy(2048, 3000, 800, 1, 1, 1));
      set_policy(s, 3, make_policy(1024, 12000, 2000, 2, 0, 1));
      set_policy(s, 5, make_policy(0, 0, 0, 0, 2, 0));
    end
    flush_configs();

    for (int s = 0; s < SHARDS; s++) begin
      for (int i = 0; i < 6; i++) begin
        key = key_on_shard(s);
        pool[s].push_back(key);
        keys.push_back(key);
        classes.push_back(1 + i % 3);
      end
    end
    make_resident(keys, classes, 2);

    // sustained phase: lane l sends to shard (2l + c) mod 8, so no two lanes meet
    for (int c = 0; c < 1200; c++) begin
      for (int l = 0; l < LANES; l++) begin
        sh = (2 * l + c) % SHARDS;
        roll = pick(1, 100);
        if (roll <= 75) begin
          key = pool[sh][pick(0, 5)];
          cls = class_of[key];
        end else begin
          key = key_on_shard(sh);
          cls = roll <= 90 ? 5 : 1;
        end
        push_lookup(l, key, pick(64, 512), cls, pick(0, 300));
      end
    end
    start = edge_count;
    wait_edge(start + 100);
    counted = model.verdicts;
    window_start = $realtime;
    wait_edge(start + 1100);
    counted = model.verdicts - counted;
    window_end = $realtime;
    wait_idle();
    $display("FIGURE lookups_per_cycle %0.2f", real'(counted) / 1000.0);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
  endtask

  // targets[l] is lane l's shard; a negative entry picks shard 2 or 3 in each cycle
  task automatic contend(input int t0, input int t1, input int t2, input int t3, input int cycles,
                         input bit one_flow, input bit must_stall);
    int targets[4];
    int prior[4];
    int sh;
    key_t key;
    targets = '{t0, t1, t2, t3};
    for (int c = 0; c < cycles; c++) begin
      for (int l = 0; l < LANES; l++) begin
        sh = targets[l] < 0 ? pick(2, 3) : targets[l];
        if (one_flow) key = pool[sh][0];
        else if (pool[sh].size() > 0 && pick(1, 100) <= 80) key = pool[sh][pick(0, pool[sh].size() - 1)];
        else key = key_on_shard(sh);
        push_lookup(l, key, pick(40, 400), 1, pick(0, 300));
      end
    end
    for (int l = 0; l < LANES; l++) prior[l] = stalls[l];
    wait_idle();
    $display("contention %0d %0d %0d %0d: stalled edges per lane %0d %0d %0d %0d", t0, t1, t2, t3,
             stalls[0] - prior[0], stalls[1] - prior[1], stalls[2] - prior[2], stalls[3] - prior[3]);
    if (must_stall) begin
      for (int l = 0; l < LANES; l++) begin
        if (stalls[l] == prior[l])
          fail($sformatf("lane %0d never lost ready while four lanes sent to one shard in every cycle", l));
      end
    end
  endtask

  task automatic test_contention();
    key_t keys[$];
    int classes[$];
    key_t key;
    for (int s = 0; s < SHARDS; s++) begin
      queue_config(s, OP_WRITE_PARAM, 16'd0, 64'd2);
      set_policy(s, 1, make_policy(1024, 4000, 1000, 1, 0, 1));
    end
    flush_configs();
    foreach (pool[s]) pool[s].delete();
    for (int i = 0; i < 4; i++) begin
      foreach (pool[s]) begin
        if (s == 2 || s == 3 || s == 5) begin
          key = key_on_shard(s);
          pool[s].push_back(key);
          keys.push_back(key);
          classes.push_back(1);
        end
      end
    end
    make_resident(keys, classes, 2);

    contend(3, 3, 6, 7, 300, 0, 0);
    contend(5, 5, 5, 0, 300, 0, 0);
    contend(2, 2, 2, 2, 300, 0, 1);
    contend(-1, -1, -1, -1, 300, 0, 0);
    contend(2, 2, 2, 2, 100, 1, 0);
    contend(3, 6, 3, 6, 200, 1, 0);
  endtask

  task automatic test_reset_core();
    key_t keys[$];
    int classes[$];
    key_t flood;
    for (int round = 0; round < 3; round++) begin
      // state that the clear must remove: resident flows and a sketch one below the threshold
      queue_config(1, OP_WRITE_PARAM, 16'd0, 64'd2);
      set_policy(1, 1, make_policy(512, 3000, 500, 0, 0, 1));
      flush_configs();
      keys.delete();
      classes.delete();
      for (int i = 0; i < 4; i++) begin
        keys.push_back(key_on_shard(1));
        classes.push_back(1);
      end
      make_resident(keys, classes, 2);
      flood = key_on_shard(2);
      for (int i = 0; i < 63; i++) push_lookup(2, flood, 64, 0, 10);
      wait_idle();

      // replies left in the telemetry FIFO
      tlm_mode = 0;
      for (int i = 0; i < 3; i++) push_config(3, 3, OP_READ_COUNTER, 16'(i), 64'd0);
      wait_lanes(4'b1000);

      // traffic on every lane, valid held high through the reset
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < 300; c++) push_lookup(l, key_on_shard(pick(0, 7)), pick(64, 1500), pick(0, 2), pick(0, 500));
      end
      wait_cycles(pick(20, 60));
      pulse_core_reset(fraction(), 8);

      // the first lookups after the clear must read cleared memories
      for (int l = 0; l < LANES; l++) begin
        stim[l].delete();
        idle_left[l] = 0;
      end
      foreach (keys[i]) push_lookup(1, keys[i], 64, 1, 5);
      push_lookup(2, flood, 64, 0, 5);
      for (int c = 0; c < 100; c++) begin
        push_lookup(0, key_on_shard(pick(0, 7)), pick(64, 1500), 0, pick(0, 500));
        push_lookup(3, key_on_shard(pick(0, 7)), pick(64, 1500), 0, pick(0, 500));
      end
      wait_clear();
      wait_idle();

      // the host side works after the reset
      tlm_mode = 1;
      queue_config(5, OP_READ_COUNTER, 16'd0, 64'd0);
      queue_config(1, OP_READ_COUNTER, 16'd1, 64'd0);
      queue_config(2, OP_READ_PARAM, 16'd0, 64'd0);
      flush_configs();
    end
    reset_sweep();

    // the rounds above hold words and verdicts across each assertion
    $display("reset_core: %0d, %0d and %0d verdicts at the first three edges after the assertions, %0d words held",
             model.reset_verdicts[0], model.reset_verdicts[1], model.reset_verdicts[2], words_held_to_clear);
    for (int k = 0; k < RESET_CLEAR_EDGE; k++) begin
      if (model.reset_verdicts[k] == 0) fail($sformatf("no verdict at edge %0d after any core reset's assertion", k + 1));
    end
    if (words_held_to_clear == 0) fail("no telemetry word held up to a core reset's clearing edge");
  endtask

  task automatic reset_sweep();
    for (int k = 0; k < 14; k++) begin
      tlm_mode = 1;
      push_config(0, 4, OP_READ_COUNTER, 16'(k % 9), 64'd0);
      while (!lanes_sent(4'b0001)) @(posedge core_clk);
      wait_cycles(2 + k);
      pulse_core_reset(fraction(), 8 + k % 3);
      push_config(1, 5, OP_READ_PARAM, 16'd1, 64'd0);
      push_lookup(2, key_on_shard(6), 64, 0, 3);
      wait_clear();
      wait_quiet();
    end
  endtask

  task automatic background(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      for (int l = 2; l < LANES; l++) begin
        if (pick(0, 1)) push_lookup(l, key_on_shard(l + 4 * pick(0, 1)), pick(64, 1500), 0, pick(0, 500));
        else push_idle(l, 1);
      end
    end
  endtask

  // four reads held by the host all execute and a fifth is refused
  task automatic every_credit_back();
    tlm_mode = 0;
    for (int l = 0; l < LANES; l++) push_config(l, l, OP_READ_PARAM, 16'd0, 64'd0);
    wait_lanes(4'hF);
    push_config(0, 4, OP_READ_PARAM, 16'd1, 64'd0);
    wait_lanes(4'hF);
    tlm_mode = 1;
    wait_quiet();
  endtask

  task automatic test_reset_host();
    key_t keys[$];
    int classes[$];
    int counted;
    int recorded;

    for (int s = 0; s < SHARDS; s++) begin
      queue_config(s, OP_WRITE_PARAM, 16'd0, 64'd2);
      set_policy(s, 1, make_policy(512, 3000, 500, 0, 0, 1));
    end
    flush_configs();
    background(4000);

    // credits held by replies the host never takes
    tlm_mode = 0;
    for (int a = 0; a < 5; a++) push_config(0, 0, OP_READ_COUNTER, 16'(a), 64'd0);
    wait_lanes(4'b0001);
    wait_cycles(pick(5, 20));
    #(fraction() * core_period);
    pulse_host_reset(4);
    tlm_mode = 1;
    for (int i = 0; i < 14; i++) begin
      push_config(0, 0, OP_READ_COUNTER, 16'(i % 9), 64'd0);
      push_idle(0, 7);
    end
    wait_quiet_lanes(4'b0011);
    for (int i = 0; i < 4; i++) push_config(i % 2, i, OP_READ_PARAM, 16'(i % 2), 64'd0);
    wait_quiet_lanes(4'b0011);

    // insertions while the host is down: their records are dropped and counted
    for (int s = 0; s < SHARDS; s++) begin
      keys.push_back(key_on_shard(s));
      classes.push_back(1);
      class_of[keys[s]] = 1;
      push_lookup(s % 2, keys[s], 64, 1, 20);
    end
    wait_lanes(4'b0011);
    fork
      pulse_host_reset(8);
      begin
        #(host_period * 0.5);
        foreach (keys[i]) push_lookup(i % 2, keys[i], 64, 1, 20);
      end
    join
    wait_quiet_lanes(4'b0011);
    make_resident(keys, classes, 0);
    for (int s = 0; s < SHARDS; s++) queue_config(s, OP_READ_COUNTER, 16'd8, 64'd0);
    flush_configs();
    counted = 0;
    recorded = 0;
    for (int s = 0; s < SHARDS; s++) begin
      counted += int'(model.shards[s].last_counter_read[8]);
      recorded += records_of(s, TLM_INSERTED);
    end
    $display("reset_host: %0d insertion records dropped and counted, %0d delivered", counted, recorded);
    if (counted + recorded != SHARDS)
      fail($sformatf("%0d insertions during a host reset, but %0d records counted as dropped and %0d delivered", SHARDS,
                     counted, recorded));

    // host reset swept across the transfer of one word
    for (int k = 0; k < 8; k++) begin
      tlm_mode = 0;
      push_config(0, 0, OP_READ_COUNTER, 16'd1, 64'd0);
      while (!tlm_valid) @(posedge host_clk);
      @(posedge host_clk);
      #(host_period * 0.1);
      tlm_mode = 1;
      @(posedge host_clk);
      #(real'(k) * host_period / 4.0 + 0.013);
      pulse_host_reset(4);
      push_config(0, 0, OP_READ_COUNTER, 16'd0, 64'd0);
      wait_quiet_lanes(4'b0011);
    end

    // host reset in each cycle of a reply's way from the shard to the port
    for (int k = 0; k < 14; k++) begin
      push_config(0, 0, OP_READ_COUNTER, 16'(k % 9), 64'd0);
      while (!lanes_sent(4'b0001)) @(posedge core_clk);
      wait_cycles(4 + k);
      #(fraction() * core_period);
      pulse_host_reset(4);
      push_config(0, 0, OP_READ_COUNTER, 16'd0, 64'd0);
      wait_quiet_lanes(4'b0001);
      wait_cycles(40);
      every_credit_back();
    end

    // host resets in traffic, with flow records and random backpressure
    keys.delete();
    classes.delete();
    tlm_mode = 2;
    tlm_ready_percent = 50;
    for (int i = 0; i < 12; i++) begin
      keys.push_back(key_on_shard(pick(0, 7)));
      classes.push_back(1);
    end
    for (int r = 0; r < 2; r++) begin
      foreach (keys[i]) begin
        push_lookup(i % 2, keys[i], 64, 1, 20);
        if (i % 3 == 0) push_config(i % 2, pick(0, 7), OP_READ_COUNTER, 16'(pick(0, 8)), 64'd0);
        push_idle(i % 2, pick(1, 6));
      end
    end
    wait_cycles(pick(10, 40));
    pulse_host_reset(4);
    wait_cycles(pick(10, 30));
    pulse_host_reset(4);
    wait_quiet_lanes(4'b0011);
    tlm_mode = 1;
    make_resident(keys, classes, 0);
    wait_idle();
  endtask

  task automatic test_reset_both();
    real core_delay;
    real host_delay;
    for (int round = 0; round < 4; round++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < 250; c++) begin
          if (pick(1, 100) <= 70) push_lookup(l, key_on_shard(pick(0, 7)), pick(64, 1500), pick(0, 3), pick(0, 500));
          else push_idle(l, pick(1, 3));
        end
      end
      tlm_mode = 0;
      push_config(0, 0, OP_READ_COUNTER, 16'd0, 64'd0);
      push_config(1, 5, OP_READ_PARAM, 16'd1, 64'd0);
      wait_cycles(pick(30, 80));
      core_delay = real'($urandom % 1000) / 1000.0 * core_period;
      // a fall at the edge itself would race the first flop of each synchronizer
      if (core_delay == 0.0) core_delay = 0.001;
      host_delay = core_delay + (real'($urandom % 1000) / 1000.0 * 10.0 - 4.0);
      if (host_delay < 0.0) host_delay = 0.0;
      fork
        begin
          #(core_delay);
          assert_core_reset();
          #(8 * core_period);
          release_core_reset();
        end
        begin
          #(host_delay);
          pulse_host_reset(4);
        end
      join
      tlm_mode = 1;
      wait_clear();
      wait_idle();
      queue_config(pick(0, 7), OP_READ_COUNTER, 16'd0, 64'd0);
      queue_config(pick(0, 7), OP_READ_PARAM, 16'd0, 64'd0);
      flush_configs();
    end
  endtask

  // the last start of the tick schedule that every surviving phase agrees on, within the fuzz
  function automatic longint epoch_base(input int shard);
    return model.shards[shard].phases[0].start;
  endfunction

  task automatic test_sketch();
    key_t a;
    key_t b;
    key_t c;
    key_t d;
    key_t e;
    hash_t h;
    hash_t wanted;
    hash_t care;
    longint base;
    key_t climbers[4];
    int row0_lanes[4];
    int row1_lanes[4];
    logic [5:0] row0_word;
    logic [5:0] row1_word;
    logic [15:0] reached;

    // one new flow missing in every cycle
    queue_config(1, OP_WRITE_PARAM, 16'd0, 64'd20);
    flush_configs();
    a = key_on_shard(1);
    for (int i = 0; i < 40; i++) push_lookup(1, a, 64, 0, 0);
    wait_idle();
    a = key_on_shard(1);
    for (int i = 0; i < 15; i++) begin
      push_lookup(1, a, 64, 0, 0);
      push_lookup(3, a, 64, 0, 0);
    end
    wait_idle();

    // two flows in one word of each row, and two flows on the same counters
    care = (74'hFFFF << 58) | 74'h7;
    b = key_on_shard(1);
    h = key_hash(b);
    wanted = h;
    wanted[59:58] = ~h[59:58];
    wanted[67:66] = h[67:66] + 2'd1;
    c = key_for_hash(random_key(), wanted, care);
    for (int i = 0; i < 30; i++) begin
      push_lookup(1, b, 64, 0, 0);
      push_lookup(1, c, 64, 0, 0);
    end
    d = key_on_shard(1);
    e = key_for_hash(random_key(), key_hash(d), care);
    for (int i = 0; i < 15; i++) begin
      push_lookup(1, d, 64, 0, 0);
      push_lookup(1, e, 64, 0, 0);
    end
    wait_idle();

    // epoch ticks while the word is always in flight
    queue_config(1, OP_WRITE_PARAM, 16'd1, 64'd64);
    queue_config(1, OP_WRITE_PARAM, 16'd0, 64'd70);
    flush_configs();
    a = key_on_shard(1);
    for (int i = 0; i < 500; i++) push_lookup(1, a, 64, 0, 0);
    wait_idle();
    $display("sketch: %0d tick phases agree with the heavy flags", model.shards[1].phases.size());

    // halving of words left alone, probed in the middle of an epoch
    queue_config(1, OP_WRITE_PARAM, 16'd1, 64'd256);
    queue_config(1, OP_WRITE_PARAM, 16'd0, 64'd16);
    flush_configs();
    base = epoch_base(1);
    b = key_on_shard(1);
    c = key_on_shard(1);
    while (edge_count > base + 100) base += 256;
    for (int i = 0; i < 60; i++) begin
      push_lookup(1, b, 64, 0, 0);
      push_lookup(1, c, 64, 0, 0);
    end
    wait_idle();
    wait_edge(base + 2 * 256 + 128);
    push_lookup(1, b, 64, 0, 0);
    wait_edge(base + 3 * 256 + 128);
    push_lookup(1, c, 64, 0, 0);
    wait_idle();

    // a word idle for 15 epoch ticks or more reads as zero
    queue_config(1, OP_WRITE_PARAM, 16'd1, 64'd65536);
    queue_config(1, OP_WRITE_PARAM, 16'd0, 64'd50);
    flush_configs();
    d = key_on_shard(1);
    e = key_on_shard(1);
    for (int i = 0; i < 100; i++) begin
      push_lookup(1, d, 64, 0, 0);
      if (i % 2 == 0) push_lookup(1, e, 64, 0, 0);
    end
    wait_idle();
    queue_config(1, OP_WRITE_PARAM, 16'd1, 64'd16);
    flush_configs();
    base = epoch_base(1);
    wait_edge(base + 16 * 16 + 8);
    push_lookup(1, d, 64, 0, 0);
    wait_edge(base + 33 * 16 + 8);
    push_lookup(1, e, 64, 0, 0);
    wait_idle();

    // counters past 256, 1024 and 8192 on shard 0, one flow on each row-0 lane
    queue_config(0, OP_WRITE_PARAM, 16'd0, 64'd64);
    queue_config(0, OP_WRITE_PARAM, 16'd1, 64'hFF_FFFF);
    flush_configs();
    row0_lanes = '{2, 0, 1, 3};
    row1_lanes = '{0, 1, 2, 3};
    row0_word = 6'($urandom);
    row1_word = 6'($urandom);
    care = (74'hFFFF << 58) | 74'h7;
    for (int i = 0; i < 4; i++) begin
      wanted = '0;
      wanted[65:58] = {6'(row0_word + 6'(i)), 2'(row0_lanes[i])};
      wanted[73:66] = {6'(row1_word + 6'(i)), 2'(row1_lanes[i])};
      climbers[i] = key_for_hash(random_key(), wanted, care);
    end

    // A word comes from the macro only when its last write is four or more slots back, so the
    // first flow runs in bursts of 32 and the other three fill the slots between them. Every
    // read of a multiple of 32 then passes the macro, and a lost bit clears the heavy flag.
    for (int round = 0; round <= 256; round++) begin
      for (int i = 0; i < 32; i++) push_lookup(0, climbers[0], 64, 0, 0);
      for (int i = 1; i < 4; i++) push_lookup(0, climbers[i], 64, 0, 0);
    end
    wait_idle();
    foreach (climbers[i]) begin
      reached = model.shards[0].phases[0].value[int'(row0_word + 6'(i))][16*row0_lanes[i] +: 16];
      $display("sketch: shard 0 row-0 lane %0d counter at %0d", row0_lanes[i], reached);
      if (reached < (i == 0 ? 16'd8193 : 16'd257))
        fail($sformatf("shard 0 row-0 lane %0d counter reached only %0d", row0_lanes[i], reached));
    end
  endtask

  // counters in one word of each row, in the given lane of the tested row and lane 0 of the other
  function automatic key_t word_key(input int shard, input int row, input int word, input int lane);
    hash_t wanted;
    wanted = '0;
    wanted[HASH_SHARD_LSB +: 3] = 3'(shard);
    wanted[HASH_SK0_LSB +: 8] = {6'(word), 2'(row == 0 ? lane : 0)};
    wanted[HASH_SK1_LSB +: 8] = {6'(word), 2'(row == 1 ? lane : 0)};
    return key_for_hash(random_key(), wanted, (74'hFFFF << 58) | 74'h7);
  endfunction

  // every word of both rows read one tick after its last write, row 0 on shard 0 and row 1 on shard 1
  task automatic sketch_every_word();
    localparam int EPOCH = 1024;
    key_t light_keys [2][64];
    key_t heavy_keys [2][64];
    longint base;

    // counters cleared by 15 idle ticks
    for (int s = 0; s < 2; s++) begin
      queue_config(s, OP_WRITE_PARAM, 16'd0, 64'd5);
      queue_config(s, OP_WRITE_PARAM, 16'd1, 64'd16);
    end
    flush_configs();
    wait_cycles(16 * 16 + 40);
    for (int s = 0; s < 2; s++) queue_config(s, OP_WRITE_PARAM, 16'd1, 64'(EPOCH));
    flush_configs();
    base = epoch_base(0);

    // In each word a flow of 4 misses and one of 8 share a counter of 12 in the other row. One tick later
    // the first reads 3 and the second, through the first one's write-back, 5, on each side of the threshold.
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 64; w++) begin
        light_keys[s][w] = word_key(s, s, w, 0);
        heavy_keys[s][w] = word_key(s, s, w, 1);
        for (int i = 0; i < 4; i++) push_lookup(s, light_keys[s][w], 64, 0, 0);
        for (int i = 0; i < 8; i++) push_lookup(s, heavy_keys[s][w], 64, 0, 0);
      end
    end
    wait_idle();
    if (edge_count > base + EPOCH - 2 * EPOCH_FUZZ) fail("sketch words still written at the first tick");

    wait_edge(base + EPOCH + 100);
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 64; w++) begin
        push_lookup(s, light_keys[s][w], 64, 0, 0);
        push_lookup(s, heavy_keys[s][w], 64, 0, 0);
      end
    end
    wait_idle();
    if (edge_count > base + 2 * EPOCH - 2 * EPOCH_FUZZ) fail("sketch words still read at the second tick");
    $display("sketch: 64 words of each row halved by one tick");
  endtask

  // A write of epoch_cycles in the cycle of a tick restarts the count without that tick. Four writes an
  // epoch apart each land on the tick of the one before, so a flow's 64 misses are still counted in full.
  task automatic sketch_restart_on_tick();
    localparam int EPOCH = 64;
    key_t key;
    logic [11:0] verdict;

    queue_config(0, OP_WRITE_PARAM, 16'd1, 64'd16);
    flush_configs();
    wait_cycles(16 * 16 + 40);
    queue_config(0, OP_WRITE_PARAM, 16'd0, 64'd40);
    queue_config(0, OP_WRITE_PARAM, 16'd1, 64'd65536);
    flush_configs();
    key = key_on_shard(0);
    for (int i = 0; i < 64; i++) push_lookup(0, key, 64, 0, 0);
    wait_quiet();

    // one write per reply credit
    for (int i = 0; i < REPLY_CREDITS; i++) begin
      push_config(0, 0, OP_WRITE_PARAM, 16'd1, 64'(EPOCH));
      push_idle(0, i < REPLY_CREDITS - 1 ? EPOCH - 1 : EPOCH / 2 - 1);
    end
    push_lookup(0, key, 64, 0, 0);
    while (!lanes_sent(4'b0001)) @(posedge core_clk);
    do @(posedge core_clk); while (!vrd_valid[0]);
    verdict = vrd_verdict[0];
    $display("sketch: verdict %03h after %0d restarts on a tick", verdict, REPLY_CREDITS - 1);
    if (!verdict[V_HEAVY])
      fail($sformatf("flow of 64 misses not heavy against a threshold of 40 after %0d restarts on a tick",
                     REPLY_CREDITS - 1));
    wait_quiet();
  endtask

  // one configuration descriptor on each lane in one cycle, then every reply taken
  task automatic config_burst(input int half, input logic [3:0] opcode, input logic [15:0] address,
                              input logic [63:0] data);
    for (int l = 0; l < LANES; l++) push_config(l, l + 4 * half, opcode, address, data);
    wait_lanes(4'hF);
    while (model.outstanding_replies() > 0 || model.early_words.size() > 0) @(posedge core_clk);
    wait_cycles(12);
  endtask

  function automatic logic [31:0] counter_seen(input int shard, input int address);
    return model.shards[shard].last_counter_read[address];
  endfunction

  // six new flows turn heavy while their shard is busy in every cycle, so the queue fills before any is taken
  task automatic queue_fill(input int half);
    key_t filler[LANES];
    key_t fresh[LANES][$];
    key_t keys[$];
    int classes[$];
    logic [31:0] dropped[LANES];
    int inserted;
    int sh;

    for (int l = 0; l < LANES; l++) begin
      filler[l] = key_on_shard(l + 4 * half);
      keys.push_back(filler[l]);
      classes.push_back(2);
      fresh[l].delete();
      for (int i = 0; i < 6; i++) fresh[l].push_back(key_on_shard(l + 4 * half));
    end
    make_resident(keys, classes, 2);
    wait_cycles(300);
    config_burst(half, OP_READ_COUNTER, 16'd7, 64'd0);
    for (int l = 0; l < LANES; l++) dropped[l] = counter_seen(l + 4 * half, 7);

    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 6; i++) begin
        push_lookup(l, fresh[l][i], 64, 2, 0);
        push_lookup(l, fresh[l][i], 64, 2, 0);
      end
      for (int i = 0; i < 12; i++) push_lookup(l, filler[l], 1, 2, 0);
    end
    wait_idle();
    wait_cycles(600);
    for (int l = 0; l < LANES; l++) begin
      foreach (fresh[l][i]) begin
        push_lookup(l, fresh[l][i], 64, 0, 0);
        push_idle(l, 3);
      end
    end
    wait_idle();
    config_burst(half, OP_READ_COUNTER, 16'd7, 64'd0);

    for (int l = 0; l < LANES; l++) begin
      sh = l + 4 * half;
      inserted = 0;
      while (inserted < 6 && status_of(fresh[l][inserted]) == RESIDENT) inserted++;
      for (int i = inserted; i < 6; i++) begin
        if (status_of(fresh[l][i]) == RESIDENT)
          fail($sformatf("shard %0d: flow %0d of six was inserted after an earlier one was dropped", sh, i));
      end
      $display("queue: shard %0d inserted %0d of six heavy flows, %0d counted as dropped", sh, inserted,
               counter_seen(sh, 7) - dropped[l]);
      if (inserted < 4 || inserted > 5)
        fail($sformatf("shard %0d: %0d of six heavy flows inserted from a four-entry queue", sh, inserted));
      if (counter_seen(sh, 7) - dropped[l] != 32'(6 - inserted))
        fail($sformatf("shard %0d: %0d requests counted as dropped, %0d flows inserted of six", sh,
                       counter_seen(sh, 7) - dropped[l], inserted));
    end
  endtask

  task automatic test_displace();
    key_t north[$];
    key_t south[$];
    key_t keys[$];
    int classes[$];
    key_t key;
    int way;

    foreach (pool[s]) begin
      queue_config(s, OP_WRITE_PARAM, 16'd0, 64'd2);
      set_policy(s, 2, make_policy(300, 3000, 1000, 0, 0, 1));
    end
    flush_configs();
    slot_mates(6, 6, north);
    slot_mates(1, 6, south);

    // four flows fill the four ways of the shared slots, lowest way first
    for (int i = 0; i < 4; i++) begin
      keys.delete();
      classes.delete();
      keys.push_back(north[i]);
      keys.push_back(south[i]);
      classes = '{2, 2};
      make_resident(keys, classes, 2);
      wait_quiet();
    end
    for (int s = 1; s < SHARDS; s += 5) begin
      way = 0;
      foreach (model.shards[s].record_log[i]) begin
        if (model.shards[s].record_log[i][63:60] == TLM_INSERTED) begin
          if (model.shards[s].record_log[i][56:55] != 2'(way) ||
              model.shards[s].record_log[i][47:0] != tag_of(s == 6 ? north[way] : south[way]))
            fail($sformatf("shard %0d insertion record %016h, expected flow %012h in way %0d", s,
                           model.shards[s].record_log[i], tag_of(s == 6 ? north[way] : south[way]), way));
          way++;
        end
      end
      if (way != 4) fail($sformatf("shard %0d: %0d insertion records for the four flows", s, way));
    end

    // resident flows looked up while two more are inserted and displace them
    for (int c = 0; c < 400; c++) begin
      if (c % 2 == 1) push_idle(2, 1);
      else begin
        if (c == 20 || c == 24) key = north[4];
        else if (c == 200 || c == 204) key = north[5];
        else key = north[pick(0, 3)];
        push_lookup(2, key, pick(50, 400), 2, 0);
      end
    end
    for (int c = 0; c < 300; c++) begin
      if (c == 10 || c == 12) key = south[4];
      else if (c == 160 || c == 162) key = south[5];
      else key = south[pick(0, 3)];
      push_lookup(1, key, pick(50, 400), 2, 0);
      if (c == 150) push_idle(1, 100);
    end
    wait_quiet();

    // every flow once more
    for (int i = 0; i < 6; i++) begin
      push_lookup(2, north[i], 64, 2, 0);
      push_idle(2, 3);
      push_lookup(1, south[i], 64, 2, 0);
      push_idle(1, 3);
    end
    wait_quiet();
    wait_cycles(200);
    wait_quiet();
    for (int s = 1; s < SHARDS; s += 5) begin
      $display("displace: shard %0d has %0d insertion and %0d eviction records", s, records_of(s, TLM_INSERTED),
               records_of(s, TLM_EVICTED));
      if (records_of(s, TLM_EVICTED) == 0) fail($sformatf("shard %0d: no eviction after filling all four ways", s));
      if (records_of(s, TLM_INSERTED) - records_of(s, TLM_EVICTED) != WAYS)
        fail($sformatf("shard %0d: %0d flows left in four shared slots", s,
                       records_of(s, TLM_INSERTED) - records_of(s, TLM_EVICTED)));
    end

    // twice, so that each queue entry is used again after it was taken
    for (int round = 0; round < 2; round++) begin
      queue_fill(0);
      queue_fill(1);
    end
  endtask

  task automatic test_time();
    key_t a;
    key_t b;
    key_t c;
    key_t keys[$];
    int classes[$];
    logic [12:0] ts;
    logic [12:0] older;
    longint start;
    int length;

    // the first policed descriptor after reset loads the time counter
    push_lookup(3, key_on_shard(3), 64, 0, 1900);
    wait_idle();
    foreach (pool[s]) begin
      if (s <= 2) queue_config(s, OP_WRITE_PARAM, 16'd0, 64'd2);
    end
    set_policy(0, 1, make_policy(256, 20000, 100, 0, 0, 1));
    set_policy(2, 1, make_policy(256, 20000, 100, 0, 0, 1));
    set_policy(1, 3, make_policy(1, 5000, 0, 0, 0, 1));
    flush_configs();
    a = key_on_shard(0);
    b = key_on_shard(1);
    c = key_on_shard(2);
    keys = '{a, b, c};
    classes = '{1, 3, 1};
    make_resident(keys, classes, 2);

    // drain a to about 4,000 bytes and b to 100
    ts = stamp(0);
    push_stamped(0, a, probe_length(a, time_of(ts), 0) - 4000, 1, ts);
    push_stamped(1, b, probe_length(b, time_of(ts), 0) - 100, 3, ts);
    wait_idle();
    start = edge_count;

    // one flow on two lanes with swapped timestamps
    for (int r = 0; r < 4; r++) begin
      ts = stamp(0);
      older = ts - 13'(pick(20, 200));
      push_stamped(0, c, pick(100, 3000), 1, ts);
      if (r % 2 == 0) push_idle(1, 1);
      push_stamped(1, c, pick(100, 3000), 1, older);
      wait_idle();
      wait_cycles(pick(10, 60));
      ts = stamp(0);
      push_stamped(2, c, probe_length(c, time_of(ts), r >= 2), 1, ts);
      wait_idle();
    end

    // idle across the 13-bit timestamp wrap
    wait_edge(start + 9000);
    ts = stamp(0);
    push_stamped(0, a, probe_length(a, time_of(ts), 0), 1, ts);
    wait_idle();
    ts = stamp(0);
    push_stamped(0, a, probe_length(a, time_of(ts), 1), 1, ts);
    wait_idle();

    // idle past three age steps: the bucket is full
    wait_edge(start + 25000);
    push_lookup(1, b, 5000, 3, 0);
    wait_idle();
    ts = stamp(0);
    push_stamped(1, b, probe_length(b, time_of(ts), 1), 3, ts);
    wait_idle();

    // core reset alone, released where a count of cycles since the release would be about 5,100 ticks behind
    // the packet buffer, so stamps with ages on both sides of 1,000 would extend 8,192 apart
    while ((edge_count + 9 + pbuf_offset) % 8192 != 5120) @(posedge core_clk);
    pulse_core_reset(0.5, 8);
    push_lookup(3, key_on_shard(3), 64, 0, 1800);
    wait_clear();
    wait_idle();
    queue_config(0, OP_WRITE_PARAM, 16'd0, 64'd2);
    set_policy(0, 1, make_policy(4095, 12000, 3000, 0, 0, 1));
    flush_configs();
    a = key_on_shard(0);
    keys = '{a};
    classes = '{1};
    make_resident(keys, classes, 2);
    for (int r = 0; r < 40; r++) begin
      ts = stamp(pick(0, 2000));
      push_stamped(0, a, probe_length(a, time_of(ts), pick(0, 1)), 1, ts);
      wait_idle();
      wait_cycles(pick(0, 30));
    end
  endtask

  task automatic test_backpressure();
    key_t keys[$];
    int classes[$];
    int roll;

    // three credits held, then two reads granted in one cycle: the lower shard takes the last credit
    tlm_mode = 0;
    for (int i = 0; i < 3; i++) push_config(0, 4, OP_READ_COUNTER, 16'(i), 64'd0);
    wait_lanes(4'b0001);
    push_config(1, 6, OP_READ_PARAM, 16'd0, 64'd0);
    push_config(2, 3, OP_READ_PARAM, 16'd1, 64'd0);
    wait_lanes(4'b0110);
    tlm_mode = 1;
    wait_quiet();

    // reads while the host holds tlm_ready low: four take credits, the rest are refused
    tlm_mode = 0;
    for (int c = 0; c < 12; c++) begin
      for (int l = 0; l < LANES; l++) push_config(l, l + 4 * (c % 2), OP_READ_COUNTER, 16'(pick(0, 8)), 64'd0);
    end
    wait_lanes(4'hF);
    wait_cycles(100);
    for (int c = 0; c < 10; c++) begin
      push_config(c % 4, pick(0, 7), OP_READ_PARAM, 16'(pick(0, 1)), 64'd0);
      push_idle(c % 4, 9);
    end
    wait_lanes(4'hF);
    tlm_mode = 1;
    wait_quiet();

    // reads to shards 0 and 4 in one cycle while flow records wait in the merge chain
    foreach (pool[s]) begin
      queue_config(s, OP_WRITE_PARAM, 16'd0, 64'd2);
      set_policy(s, 1, make_policy(512, 3000, 500, 0, 0, 1));
    end
    flush_configs();
    for (int i = 0; i < 5; i++) begin
      foreach (pool[s]) begin
        keys.push_back(key_on_shard(s));
        classes.push_back(1);
        class_of[keys[keys.size()-1]] = 1;
      end
    end
    tlm_mode = 0;
    for (int r = 0; r < 2; r++) begin
      foreach (keys[i]) begin
        push_lookup(shard_of(keys[i]) % LANES, keys[i], 64, 1, 30);
        push_idle(shard_of(keys[i]) % LANES, 1);
      end
    end
    wait_lanes(4'hF);
    wait_cycles(80);
    push_config(0, 0, OP_READ_COUNTER, 16'd5, 64'd0);
    push_config(1, 4, OP_READ_COUNTER, 16'd5, 64'd0);
    push_idle(2, 1);
    push_idle(3, 1);
    push_config(2, 2, OP_READ_COUNTER, 16'd0, 64'd0);
    push_config(3, 6, OP_READ_COUNTER, 16'd1, 64'd0);
    wait_lanes(4'hF);
    wait_cycles(100);
    tlm_mode = 1;
    wait_quiet();
    make_resident(keys, classes, 0);

    // random backpressure with reads and new flows
    tlm_mode = 2;
    tlm_ready_percent = 30;
    for (int c = 0; c < 600; c++) begin
      for (int l = 0; l < LANES; l++) begin
        roll = pick(1, 100);
        if (roll <= 10) push_config(l, pick(0, 7), OP_READ_COUNTER, 16'(pick(0, 8)), 64'd0);
        else if (roll <= 50) push_lookup(l, key_on_shard(l + 4 * pick(0, 1)), pick(64, 1500), 1, pick(0, 500));
        else push_idle(l, 1);
      end
    end
    wait_lanes(4'hF);
    tlm_mode = 1;
    wait_quiet();
  endtask

  task automatic test_meter();
    key_t m1;
    key_t m2;
    key_t m3;
    key_t keys[$];
    int classes[$];
    meter_t state;
    meter_t shadow;
    policy_t p;
    logic [1:0] color;
    logic [15:0] t0;
    logic [15:0] last;
    logic [27:0] refilled;
    logic [12:0] ts;
    int drain;
    int length;
    bit probed;
    longint limit;

    queue_config(4, OP_WRITE_PARAM, 16'd0, 64'd2);
    set_policy(4, 1, make_policy(2048, 3000, 500, 0, 0, 1));
    set_policy(4, 2, make_policy(4095, 40, 0, 2, 0, 1));
    flush_configs();
    m1 = key_on_shard(4);
    m2 = key_on_shard(4);
    m3 = key_on_shard(4);
    keys = '{m1, m2, m3};
    classes = '{1, 1, 2};
    make_resident(keys, classes, 2);

    // one flow in every cycle, each one tick later than the one prior
    for (int c = 0; c < 300; c++) push_lookup(0, m1, c < 20 ? 300 : pick(1, 24), 1, 3);
    wait_idle();

    // stored time T0, then B at T0 - 100 and one cycle later C at T0 + 10 from another lane
    p = decode_policy(model.shards[4].policy[1]);
    for (int r = 0; r < 6; r++) begin
      wait_cycles(30);
      void'(meter_of(m2, state));
      ts = stamp(0);
      t0 = time_of(ts);
      drain = probe_length(m2, t0, 0);
      shadow = meter_update(state, t0, 14'(drain), p, 1'b0, color);
      push_stamped(0, m2, drain, 1, ts);
      if (r % 2 == 0) wait_idle();
      else push_idle(1, 1);
      shadow = meter_update(shadow, t0 - 16'd100, 14'd0, p, 1'b0, color);
      refilled = meter_refill(shadow, t0 + 16'd10, p, 1'b0, last);
      push_stamped(1, m2, 0, 1, 13'(t0 - 16'd100));
      push_idle(2, r % 2 == 0 ? 1 : 2);
      push_stamped(2, m2, int'(refilled >> 8) + r / 2 % 2, 1, 13'(t0 + 16'd10));
      wait_idle();
    end

    // backoff climbs on a run of red packets and falls on green packets at a full bucket
    for (int c = 0; c < 32; c++) push_lookup(0, m3, 100, 2, 3);
    wait_idle();
    void'(meter_of(m3, state));
    $display("meter: backoff %0d after 32 red packets", state.backoff);
    if (state.backoff != 7) fail($sformatf("model backoff %0d after 32 red packets", state.backoff));
    p = decode_policy(model.shards[4].policy[2]);
    probed = 0;
    limit = edge_count + 8000;
    while (state.backoff != 0 && edge_count < limit) begin
      wait_cycles(8);
      ts = stamp(0);
      refilled = meter_refill(state, time_of(ts), p, 1'b0, last);
      if (refilled == {p.burst, 8'd0}) begin
        push_stamped(0, m3, 1, 2, ts);
        probed = 0;
        wait_idle();
      end else if (!probed && refilled >= 28'(20 * 256)) begin
        push_stamped(0, m3, int'(refilled >> 8) + pick(0, 1), 2, ts);
        probed = 1;
        wait_idle();
      end
      void'(meter_of(m3, state));
    end
    if (state.backoff != 0) fail("backoff did not come down within the run");
    every_way();
    every_slot_ages();
  endtask

  meter_t state_probe;

  // four flows in the four ways of one slot of every shard, probed from their SRAM words, then streamed
  // with a fifth flow of the same slots that misses
  task automatic every_way();
    key_t mates[SHARDS][$];
    key_t keys[$];
    int classes[$];
    key_t key;
    logic [12:0] ts;
    int sh;

    foreach (mates[s]) begin
      queue_config(s, OP_WRITE_PARAM, 16'd0, 64'd2);
      set_policy(s, 3, make_policy(16, 600, 100, 0, 0, 1));
    end
    flush_configs();
    foreach (mates[s]) slot_mates(s, 5, mates[s]);
    for (int w = 0; w < WAYS; w++) begin
      keys.delete();
      classes.delete();
      foreach (mates[s]) begin
        keys.push_back(mates[s][w]);
        classes.push_back(3);
      end
      make_resident(keys, classes, 2);
      wait_quiet();
    end

    for (int r = 0; r < 12; r++) begin
      wait_cycles(pick(5, 40));
      foreach (mates[s]) begin
        key = mates[s][(r + s) % WAYS];
        ts = stamp(pick(0, 3));
        if (meter_of(key, state_probe)) push_stamped(s % LANES, key, probe_length(key, time_of(ts), pick(0, 1)), 3, ts);
        else push_lookup(s % LANES, key, 50, 3, 0);
      end
      wait_idle();
    end

    for (int c = 0; c < 300; c++) begin
      for (int l = 0; l < LANES; l++) begin
        sh = l + 4 * (c % 2);
        if (pick(1, 100) <= 80) push_lookup(l, mates[sh][pick(0, 3)], pick(0, 4), 3, pick(0, 3));
        else push_lookup(l, mates[sh][4], pick(0, 4), 0, pick(0, 3));
      end
    end
    wait_idle();
  endtask

  // a flow of rate 0 in every slot of every shard, so that only an age of 3 refills its bucket
  task automatic every_slot_ages();
    localparam int BURST = 1000;
    localparam int MARGIN = 400;
    key_t slots [SHARDS][$];
    key_t lane_keys [LANES][$];
    key_t key;
    meter_t state;
    logic [6:0] fold;
    logic [63:0] raw;
    tag_t tag;
    longint origin;
    longint last_write;
    int pending;
    int left;

    wait_quiet();
    pulse_core_reset(fraction(), 8);
    wait_clear();
    wait_quiet();
    foreach (slots[s]) begin
      queue_config(s, OP_WRITE_PARAM, 16'd0, 64'd1);
      set_policy(s, 1, make_policy(0, BURST, 0, 0, 0, 1));
    end
    flush_configs();

    // four slot mates per base index fill each way once
    foreach (slots[s]) begin
      fold = 7'($urandom);
      for (int base = 0; base < (1 << INDEX_W); base++) begin
        for (int mate = 0; mate < WAYS; mate++) begin
          raw = {$urandom, $urandom};
          tag = raw[47:0];
          tag[6:0] = tag[6:0] ^ fold7(tag) ^ fold;
          key = key_for_hash(random_key(), {16'($urandom), tag, 7'(base), 3'(s)}, (74'd1 << 58) - 1);
          slots[s].push_back(key);
          class_of[key] = 1;
        end
      end
    end
    foreach (lane_keys[l]) begin
      for (int base = 0; base < (1 << INDEX_W); base++) begin
        for (int mate = 0; mate < WAYS; mate++) lane_keys[l].push_back(slots[l][WAYS * base + mate]);
        for (int mate = 0; mate < WAYS; mate++) lane_keys[l].push_back(slots[l + LANES][WAYS * base + mate]);
      end
    end

    // insertions paced below the telemetry drain, each flow emptied 32 flows later
    foreach (lane_keys[l]) begin
      for (int i = 0; i < lane_keys[l].size() + 32; i++) begin
        if (i < lane_keys[l].size()) push_lookup(l, lane_keys[l][i], 0, 1, 0);
        if (i >= 32) push_lookup(l, lane_keys[l][i - 32], BURST, 1, 0);
        push_idle(l, 6);
      end
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      wait_idle();
      wait_cycles(200);
      pending = 0;
      foreach (lane_keys[l]) begin
        foreach (lane_keys[l][i]) begin
          key = lane_keys[l][i];
          if (status_of(key) != RESIDENT) begin
            push_lookup(l, key, 0, 1, 0);
            push_idle(l, 7);
            pending++;
          end else if (!meter_of(key, state) || state.tokens != 0) begin
            push_lookup(l, key, BURST, 1, 0);
            pending++;
          end
        end
      end
      if (pending == 0) break;
    end
    wait_idle();
    left = 0;
    foreach (lane_keys[l]) begin
      foreach (lane_keys[l][i]) begin
        if (status_of(lane_keys[l][i]) != RESIDENT || !meter_of(lane_keys[l][i], state) || state.tokens != 0) left++;
      end
    end
    if (left != 0) fail($sformatf("%0d of %0d flows not resident with an empty bucket after the fill", left,
                                  SHARDS * WAYS * (1 << INDEX_W)));

    // three age steps on, a full bucket and then an empty one
    // The two lookups of a flow are placed ten cycles apart, so the second reads the age entry rather
    // than the forwarded write, and only other ways or the lane's other shard come between them.
    origin = model.shards[0].age_origin;
    last_write = (edge_count + MARGIN - origin) / AGE_STEP_CYCLES;
    wait_edge(origin + (last_write + 3) * AGE_STEP_CYCLES + MARGIN);
    foreach (lane_keys[l]) begin
      for (int group = 0; group < lane_keys[l].size(); group += 2 * WAYS) begin
        for (int i = 0; i < 2 * WAYS; i++) push_lookup(l, lane_keys[l][group + i], BURST, 1, 0);
        push_idle(l, 2);
        for (int i = 0; i < 2 * WAYS; i++) push_lookup(l, lane_keys[l][group + i], 1, 1, 0);
      end
    end
    wait_idle();
    if (edge_count > origin + (last_write + 4) * AGE_STEP_CYCLES - MARGIN)
      fail("the pass after three age steps ran into the next step");

    // two age steps on, still empty
    wait_edge(origin + (last_write + 5) * AGE_STEP_CYCLES + MARGIN);
    foreach (lane_keys[l]) begin
      foreach (lane_keys[l][i]) push_lookup(l, lane_keys[l][i], 1, 1, 0);
    end
    wait_idle();
    if (edge_count > origin + (last_write + 6) * AGE_STEP_CYCLES - MARGIN)
      fail("the pass after two age steps ran into the next step");
    $display("meter: %0d flows in every slot, full after three age steps and empty after two", SHARDS * WAYS *
             (1 << INDEX_W));
  endtask

  logic [11:0] collected [LANES][$];

  // the next verdicts of each lane, in order, until each lane has its count
  task automatic collect_counts(input int counts[LANES]);
    bit missing;
    foreach (collected[l]) collected[l].delete();
    do begin
      @(posedge core_clk);
      missing = 0;
      for (int l = 0; l < LANES; l++) begin
        if (vrd_valid[l] && collected[l].size() < counts[l]) collected[l].push_back(vrd_verdict[l]);
        if (collected[l].size() < counts[l]) missing = 1;
      end
    end while (missing);
  endtask

  // the next verdicts of the lanes in mask, in order, until each has count
  task automatic collect_verdicts(input bit [3:0] mask, input int count);
    int counts[LANES];
    foreach (counts[l]) counts[l] = mask[l] ? count : 0;
    collect_counts(counts);
  endtask

  // resident flows that the shard inserted into one age group of one way
  function automatic void group_flows(input int shard, input int way, input int group, output key_t keys[$]);
    logic [63:0] record;
    tag_t tag;
    keys.delete();
    foreach (model.shards[shard].record_log[i]) begin
      record = model.shards[shard].record_log[i];
      tag = record[47:0];
      if (record[63:60] == TLM_INSERTED && record[56:55] == 2'(way) && record[54:52] == 3'(group) &&
          model.shards[shard].flows.exists(tag)) begin
        if (status_of(model.shards[shard].flows[tag].key) == RESIDENT)
          keys.push_back(model.shards[shard].flows[tag].key);
      end
    end
  endfunction

  // the resident flow that the shard inserted into one slot
  function automatic key_t slot_resident(input int shard, input int way, input logic [6:0] index);
    logic [63:0] record;
    tag_t tag;
    foreach (model.shards[shard].record_log[i]) begin
      record = model.shards[shard].record_log[i];
      tag = record[47:0];
      if (record[63:60] == TLM_INSERTED && record[56:55] == 2'(way) && record[54:48] == index &&
          model.shards[shard].flows.exists(tag)) begin
        if (status_of(model.shards[shard].flows[tag].key) == RESIDENT) return model.shards[shard].flows[tag].key;
      end
    end
    fail($sformatf("no resident flow inserted into way %0d, index %0d of shard %0d", way, index, shard));
    return '0;
  endfunction

  // the residents of the four slots of one slot's flow, in way order
  function automatic void slot_set(input int shard, input int way, input logic [6:0] index, output key_t keys[$]);
    key_t resident;
    logic [6:0] base;
    keys.delete();
    resident = slot_resident(shard, way, index);
    base = index ^ way_index(7'd0, tag_of(resident), way);
    for (int w = 0; w < WAYS; w++)
      keys.push_back(w == way ? resident : slot_resident(shard, w, way_index(base, tag_of(resident), w)));
  endfunction

  function automatic key_t new_flow(input int shard, input logic [6:0] base, input logic [6:0] fold);
    logic [63:0] raw;
    key_t key;
    raw = {$urandom, $urandom};
    raw[6:0] = raw[6:0] ^ fold7(raw[47:0]) ^ fold;
    key = key_for_hash(random_key(), {16'($urandom), raw[47:0], base, 3'(shard)}, (74'd1 << 58) - 1);
    class_of[key] = 1;
    return key;
  endfunction

  localparam int REQUEST_WAIT = 40;
  localparam int STEP_SPACING = 16;

  // The new flow's miss is followed by a filler's lookups in every cycle but one in each STEP_SPACING from
  // REQUEST_WAIT on. The engine steps only in a cycle without a lookup, so step k of the chain takes free
  // cycle k, and the stream ends with the last one.
  task automatic push_timed_chain(input int lane, input key_t newcomer, input key_t filler, input int steps,
                                  output int fillers);
    push_lookup(lane, newcomer, 0, 1, 0);
    fillers = 0;
    for (int c = 1; c <= REQUEST_WAIT + (steps - 1) * STEP_SPACING; c++) begin
      if (c >= REQUEST_WAIT && (c - REQUEST_WAIT) % STEP_SPACING == 0) push_idle(lane, 1);
      else begin
        push_lookup(lane, filler, 1, 1, 0);
        fillers++;
      end
    end
  endtask

  // after the eviction that ends a chain, every flow of it still resident must find a full bucket
  task automatic read_chain(input string name, input key_t keys[$], input int burst);
    longint limit;
    int lane;
    int evicted;
    int green;
    key_t kept[$];
    lane = shard_of(keys[0]) % LANES;
    limit = edge_count + 2000;
    do begin
      @(posedge core_clk);
      evicted = 0;
      for (int i = 0; i < keys.size() - 1; i++) if (status_of(keys[i]) == ABSENT) evicted++;
    end while (evicted == 0 && edge_count < limit);
    wait_idle();
    foreach (keys[i]) if (status_of(keys[i]) != ABSENT) kept.push_back(keys[i]);
    if (evicted != 1 || kept.size() != keys.size() - 1) begin
      fail($sformatf("%s: %0d flows evicted and %0d resident after the displacement chain", name, evicted,
                     kept.size()));
      return;
    end
    foreach (kept[i]) push_lookup(lane, kept[i], burst, 1, 0);
    collect_verdicts(4'(1 << lane), kept.size());
    green = 0;
    foreach (collected[lane][i]) begin
      if (collected[lane][i][V_HIT] && collected[lane][i][V_COLOR_LSB +: 2] == COLOR_GREEN) green++;
    end
    wait_idle();
    $display("meter: %s, %0d of %0d flows green after the displacement chain", name, green, kept.size());
    if (green != kept.size())
      fail($sformatf("%s: %0d of %0d flows green after the displacement chain", name, green, kept.size()));
  endtask

  // The age step must reach every slot in the same cycle, which the model's fuzz leaves open. The flows of
  // every_slot_ages, empty and of rate 0, give a sweep that finds the step to the cycle. One step later flows
  // of age 2 in age group 6 of way 2 in shards 4 to 7 are read in the two cycles before it and the two from
  // it, and one more step later flows of age 1 of the same group in the first four cycles that see it.
  // Displacement chains move flows of age 2 or 3 into chosen slots, four of them with the move written at a
  // step edge, and each flow of a chain must then find a full bucket.
  task automatic age_step_edge();
    localparam int SWEEP = 400;
    localparam int MARGIN = 400;
    localparam int LEAD = 200;
    // a step in the free cycle this far before the first read that sees an age step writes its slot at the step
    localparam int WRITE_AHEAD = 5;
    localparam int CHAINS = 6;
    localparam int CHAIN_SHARD[CHAINS] = '{0, 0, 0, 2, 1, 3};
    localparam int CHAIN_WAY[CHAINS] = '{2, 3, 0, 3, 1, 3};
    localparam int CHAIN_INDEX[CHAINS] = '{114, 127, 95, 40, 17, 8};
    // age of the moved flows at the move, 2 for those read again with the probes
    localparam int CHAIN_AGE[CHAINS] = '{3, 3, 3, 3, 2, 2};
    // steps after the sweep's step of the edge that the move is written at, 0 for a move away from a step
    localparam int CHAIN_EDGE[CHAINS] = '{1, 2, 0, 0, 1, 1};
    // The engine takes its victims in turn from way 0. A new flow of the shard's fold then goes round its set
    // twice, so that the last moves into ways 0, 2 and 3 are steps 5, 7 and 8. One of another fold goes round
    // once and leaves by its way 1 slot, so that the moves into ways 1 to 3 are steps 2 to 4.
    localparam bit CHAIN_FOREIGN[CHAINS] = '{0, 0, 0, 0, 1, 1};
    localparam int CHAIN_MOVE[CHAINS] = '{7, 8, 5, 8, 2, 4};
    key_t sweep[$];
    key_t probes[LANES][$];
    key_t young[LANES][$];
    key_t found[$];
    key_t chains[CHAINS][$];
    key_t members[$];
    key_t more[$];
    key_t newcomer;
    key_t fillers_of[SHARDS];
    bit taken[key_t];
    bit chained[LANES];
    logic [6:0] base;
    logic [6:0] fold;
    string names[CHAINS];
    int counts[LANES];
    int fillers;
    int burst;
    int lane;
    longint origin;
    longint window;
    longint start;
    int first_full;
    logic [1:0] color;

    burst = int'(decode_policy(model.shards[0].policy[1]).burst);
    origin = model.shards[0].age_origin;
    window = (edge_count - origin) / AGE_STEP_CYCLES;

    // chain flows, the new flow last
    foreach (chains[k]) begin
      slot_set(CHAIN_SHARD[k], CHAIN_WAY[k], 7'(CHAIN_INDEX[k]), members);
      base = hash_base(key_hash(members[0]));
      fold = fold7(tag_of(members[0]));
      newcomer = new_flow(CHAIN_SHARD[k], base, CHAIN_FOREIGN[k] ? fold ^ 7'd1 : fold);
      if (CHAIN_FOREIGN[k]) begin
        slot_set(CHAIN_SHARD[k], 1, way_index(base, tag_of(newcomer), 1), more);
        foreach (more[i]) members.push_back(more[i]);
      end
      members.push_back(newcomer);
      chains[k] = members;
      foreach (chains[k][i]) begin
        if (taken.exists(chains[k][i]))
          fail($sformatf("chain %0d shares flow %012h with another", k, tag_of(chains[k][i])));
        taken[chains[k][i]] = 1;
      end
      names[k] = $sformatf("move into way %0d, index %0d of shard %0d at age %0d", CHAIN_WAY[k], CHAIN_INDEX[k],
                           CHAIN_SHARD[k], CHAIN_AGE[k]);
      if (CHAIN_EDGE[k] > 0) names[k] = {names[k], " on a step edge"};
    end
    foreach (fillers_of[s]) begin
      fillers_of[s] = '0;
      foreach (model.shards[s].flows[tag]) begin
        if (fillers_of[s] == '0 && status_of(model.shards[s].flows[tag].key) == RESIDENT &&
            !taken.exists(model.shards[s].flows[tag].key))
          fillers_of[s] = model.shards[s].flows[tag].key;
      end
      taken[fillers_of[s]] = 1;
    end
    for (int s = 0; s < 4 && sweep.size() < SWEEP; s++) begin
      foreach (model.shards[s].flows[tag]) begin
        if (sweep.size() < SWEEP && status_of(model.shards[s].flows[tag].key) == RESIDENT &&
            !taken.exists(model.shards[s].flows[tag].key))
          sweep.push_back(model.shards[s].flows[tag].key);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      group_flows(l + 4, 2, 6, found);
      if (found.size() < 8) begin
        fail($sformatf("shard %0d has %0d flows in age group 6 of way 2", l + 4, found.size()));
        return;
      end
      probes[l] = found[0:3];
      young[l] = found[4:7];
    end

    // probes written one step after the sweep, and the flows that move at age 2 emptied
    wait_edge(origin + (window + 1) * AGE_STEP_CYCLES + MARGIN);
    foreach (probes[l]) foreach (probes[l][i]) push_lookup(l, probes[l][i], 1, 1, 0);
    foreach (chains[k]) begin
      if (CHAIN_AGE[k] == 2)
        for (int w = 0; w < WAYS; w++) push_lookup(CHAIN_SHARD[k] % LANES, chains[k][w], burst, 1, 0);
    end
    wait_idle();

    // sweep across the third step
    start = origin + (window + 3) * AGE_STEP_CYCLES - SWEEP / 2;
    wait_edge(start);
    foreach (sweep[i]) push_lookup(0, sweep[i], burst, 1, 0);
    collect_verdicts(4'b0001, sweep.size());
    first_full = -1;
    foreach (collected[0][i]) begin
      color = collected[0][i][V_COLOR_LSB +: 2];
      if (first_full < 0 && color == COLOR_GREEN) first_full = i;
      if (color != (first_full < 0 ? COLOR_RED : COLOR_GREEN))
        fail($sformatf("sweep read %0d of %0d across an age step has color %0d", i, sweep.size(), color));
    end
    wait_idle();
    if (first_full < 2 || first_full > sweep.size() - 2) begin
      fail($sformatf("age step at sweep read %0d of %0d", first_full, sweep.size()));
      return;
    end

    // young probes emptied after the step
    wait_edge(origin + (window + 3) * AGE_STEP_CYCLES + MARGIN);
    foreach (young[l]) foreach (young[l][i]) push_lookup(l, young[l][i], burst, 1, 0);
    wait_idle();

    // probes at the same offsets one step later, with chains whose moves are written at the step edge
    wait_edge(start + AGE_STEP_CYCLES - LEAD);
    foreach (counts[l]) begin
      counts[l] = 4;
      chained[l] = 0;
    end
    foreach (chains[k]) begin
      if (CHAIN_EDGE[k] == 1) begin
        lane = CHAIN_SHARD[k] % LANES;
        push_idle(lane, LEAD + first_full - WRITE_AHEAD - REQUEST_WAIT - (CHAIN_MOVE[k] - 1) * STEP_SPACING);
        push_timed_chain(lane, chains[k][chains[k].size() - 1], fillers_of[CHAIN_SHARD[k]], CHAIN_MOVE[k], fillers);
        push_idle(lane, WRITE_AHEAD - 3);
        counts[lane] += fillers + 1;
        chained[lane] = 1;
      end
    end
    foreach (probes[l]) begin
      if (!chained[l]) push_idle(l, LEAD + first_full - 2);
      foreach (probes[l][i]) push_lookup(l, probes[l][i], burst, 1, 0);
    end
    collect_counts(counts);
    foreach (collected[l]) begin
      for (int i = 0; i < 4; i++) begin
        color = collected[l][collected[l].size() - 4 + i][V_COLOR_LSB +: 2];
        if (color != (i < 2 ? COLOR_RED : COLOR_GREEN))
          fail($sformatf("shard %0d, age group 6 of way 2: read %0d cycles %s the age step has color %0d", l + 4,
                         i < 2 ? 2 - i : i - 2, i < 2 ? "before" : "after", color));
      end
    end
    foreach (chains[k]) if (CHAIN_EDGE[k] == 1) read_chain(names[k], chains[k], burst);

    // chains away from a step
    foreach (chains[k]) begin
      if (CHAIN_EDGE[k] == 0) push_lookup(CHAIN_SHARD[k] % LANES, chains[k][chains[k].size() - 1], 0, 1, 0);
    end
    foreach (chains[k]) if (CHAIN_EDGE[k] == 0) read_chain(names[k], chains[k], burst);

    // young probes from the step one step later, with chains whose moves are written at the step edge
    wait_edge(start + 2 * AGE_STEP_CYCLES - LEAD);
    foreach (counts[l]) begin
      counts[l] = 4;
      chained[l] = 0;
    end
    foreach (chains[k]) begin
      if (CHAIN_EDGE[k] == 2) begin
        lane = CHAIN_SHARD[k] % LANES;
        push_idle(lane, LEAD + first_full - WRITE_AHEAD - REQUEST_WAIT - (CHAIN_MOVE[k] - 1) * STEP_SPACING);
        push_timed_chain(lane, chains[k][chains[k].size() - 1], fillers_of[CHAIN_SHARD[k]], CHAIN_MOVE[k], fillers);
        push_idle(lane, WRITE_AHEAD - 1);
        counts[lane] += fillers + 1;
        chained[lane] = 1;
      end
    end
    foreach (young[l]) begin
      if (!chained[l]) push_idle(l, LEAD + first_full);
      foreach (young[l][i]) push_lookup(l, young[l][i], burst, 1, 0);
    end
    collect_counts(counts);
    foreach (collected[l]) begin
      for (int i = 0; i < 4; i++) begin
        color = collected[l][collected[l].size() - 4 + i][V_COLOR_LSB +: 2];
        if (color != COLOR_RED)
          fail($sformatf("shard %0d, age group 6 of way 2: read %0d from the age step of a flow of age 1 has color %0d",
                         l + 4, i, color));
      end
    end
    foreach (chains[k]) if (CHAIN_EDGE[k] == 2) read_chain(names[k], chains[k], burst);
    $display("meter: age step at sweep read %0d of %0d, and at the same cycle one and two steps later in four shards",
             first_full, sweep.size());
  endtask

  // single address bits on every shard: reads answer in range or with the error bit, writes out of range do nothing
  task automatic address_bits();
    for (int b = 0; b < 16; b++) begin
      for (int half = 0; half < 2; half++) begin
        config_burst(half, OP_READ_PARAM, 16'(1 << b), 64'd0);
        config_burst(half, OP_READ_COUNTER, 16'(1 << b), 64'd0);
        config_burst(half, OP_READ_POLICY, 16'(1 << b), 64'd0);
        if (b > 0) config_burst(half, OP_WRITE_PARAM, 16'(1 << b), 64'd9);
        if (b > 3) config_burst(half, OP_WRITE_POLICY, 16'(1 << b), 64'h00FF_FFFF_FFFF_FFFF);
      end
    end
    for (int half = 0; half < 2; half++) begin
      config_burst(half, OP_READ_PARAM, 16'd0, 64'd0);
      config_burst(half, OP_READ_PARAM, 16'd1, 64'd0);
      for (int c = 0; c < POLICY_CLASSES; c++) config_burst(half, OP_READ_POLICY, 16'(c), 64'd0);
    end
  endtask

  task automatic test_config();
    key_t k;
    key_t keys[$];
    int classes[$];
    logic [63:0] data;
    int way;

    address_bits();

    // every opcode
    for (int op = 0; op < 16; op++) begin
      if (op == OP_WRITE_POLICY) data = encode_policy(make_policy(100, 2000, 300, 1, 1, 0));
      else if (op == OP_WRITE_PARAM) data = 64'd40;
      else data = {$urandom, $urandom};
      queue_config(5, 4'(op), 16'd0, data);
    end
    flush_configs();

    // addresses out of range, and the edges of the valid ones
    queue_config(5, OP_WRITE_POLICY, 16'd16, 64'd1);
    queue_config(5, OP_WRITE_POLICY, 16'd31, 64'd1);
    queue_config(5, OP_WRITE_POLICY, 16'h0020, 64'd1);
    queue_config(5, OP_WRITE_POLICY, 16'h8001, 64'd1);
    queue_config(5, OP_WRITE_POLICY, 16'd15, encode_policy(make_policy(7, 77, 777, 2, 1, 1)));
    queue_config(5, OP_READ_POLICY, 16'd16, 64'd0);
    queue_config(5, OP_READ_POLICY, 16'h0040, 64'd0);
    queue_config(5, OP_READ_POLICY, 16'h0030, 64'd0);
    queue_config(5, OP_READ_POLICY, 16'h003F, 64'd0);
    queue_config(5, OP_READ_POLICY, 16'd15, 64'd0);
    queue_config(5, OP_READ_POLICY, 16'h002F, 64'd0);
    queue_config(5, OP_WRITE_PARAM, 16'd2, 64'd1);
    queue_config(5, OP_WRITE_PARAM, 16'hFFFF, 64'd1);
    queue_config(5, OP_READ_PARAM, 16'd2, 64'd0);
    queue_config(5, OP_READ_PARAM, 16'h0101, 64'd0);
    queue_config(5, OP_READ_COUNTER, 16'd9, 64'd0);
    queue_config(5, OP_READ_COUNTER, 16'h0100, 64'd0);
    queue_config(5, OP_READ_COUNTER, 16'd8, 64'd0);
    flush_configs();

    // writes read back
    set_policy(5, 7, make_policy(3000, 123456, 65432, 3, 2, 1));
    queue_config(5, OP_READ_POLICY, 16'd7, 64'd0);
    queue_config(5, OP_READ_POLICY, 16'h0027, 64'd0);
    queue_config(5, OP_WRITE_PARAM, 16'd1, 64'd12345);
    queue_config(5, OP_READ_PARAM, 16'd1, 64'd0);
    queue_config(5, OP_READ_PARAM, 16'd0, 64'd0);
    queue_config(5, OP_WRITE_PARAM, 16'd0, 64'd64);
    flush_configs();

    // a policy write and lookups of its class in the slots around it
    k = key_on_shard(5);
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < r % 4; i++) push_lookup(1, k, 64, 4, 0);
      for (int l = 0; l < LANES; l++) push_idle(l, 4);
      push_lookup(0, k, 64, 4, 0);
      push_config(1, 5, OP_WRITE_POLICY, 16'd4, encode_policy(make_policy(0, 0, 0, 0, r % 2 ? 2 : 1, 0)));
      push_lookup(2, k, 64, 4, 0);
      push_lookup(3, k, 64, 4, 0);
      push_lookup(0, k, 64, 4, 0);
      wait_quiet();
    end

    // a threshold write and the lookup that crosses it, in one cycle
    for (int r = 0; r < 4; r++) begin
      k = key_on_shard(5);
      for (int i = 0; i < 3; i++) push_lookup(1, k, 64, 0, 0);
      push_idle(2, 4);
      push_idle(3, 4);
      push_config(2, 5, OP_WRITE_PARAM, 16'd0, 64'd4);
      push_lookup(3, k, 64, 0, 0);
      wait_quiet();
      queue_config(5, OP_WRITE_PARAM, 16'd0, 64'd64);
      flush_configs();
    end

    // counter reads beside lookups
    for (int r = 0; r < 4; r++) begin
      push_lookup(0, key_on_shard(5), 64, 0, 0);
      push_config(1, 5, OP_READ_COUNTER, 16'(r), 64'd0);
      push_lookup(2, key_on_shard(5), 64, 0, 0);
      push_config(3, 5, OP_READ_COUNTER, 16'd0, 64'd0);
      wait_quiet();
    end

    // insertion and eviction records
    queue_config(5, OP_WRITE_PARAM, 16'd0, 64'd2);
    set_policy(5, 6, make_policy(200, 2000, 500, 0, 0, 1));
    flush_configs();
    slot_mates(5, 5, keys);
    for (int i = 0; i < 5; i++) begin
      classes.delete();
      classes.push_back(6);
      make_resident(keys[i:i], classes, 2);
      wait_quiet();
    end
    way = 0;
    foreach (model.shards[5].record_log[i]) begin
      if (way < 4 && model.shards[5].record_log[i][63:60] == TLM_INSERTED) begin
        if (model.shards[5].record_log[i][56:55] != 2'(way) || model.shards[5].record_log[i][47:0] != tag_of(keys[way]))
          fail($sformatf("insertion record %016h, expected flow %012h in way %0d", model.shards[5].record_log[i],
                         tag_of(keys[way]), way));
        way++;
      end
    end
    for (int i = 0; i < 5; i++) begin
      push_lookup(1, keys[i], 64, 6, 0);
      push_idle(1, 2);
    end
    wait_quiet();
    $display("config: shard 5 has %0d insertion and %0d eviction records", records_of(5, TLM_INSERTED),
             records_of(5, TLM_EVICTED));
    if (records_of(5, TLM_EVICTED) < 1) fail("no eviction record after a fifth flow was inserted into four full ways");
  endtask

  function automatic bit insertion_seen(input int shard, input key_t key);
    foreach (model.shards[shard].record_log[i]) begin
      if (model.shards[shard].record_log[i][63:60] == TLM_INSERTED && model.shards[shard].record_log[i][47:0] == tag_of(key))
        return 1;
    end
    return 0;
  endfunction

  // threshold 1, one byte per tick, class 1 inserts and class 2 does not
  task automatic insert_wait_policies(input int shard);
    queue_config(shard, OP_WRITE_PARAM, 16'd0, 64'd1);
    set_policy(shard, 1, make_policy(256, 3000, 0, 0, 0, 1));
    set_policy(shard, 2, make_policy(256, 3000, 0, 0, 0, 0));
    flush_configs();
  endtask

  // Insertion after a long wait, by both legal causes. A new flow of shard 2 misses at edge 5 of a flood that
  // leaves the shard no idle cycle up to edge 40,005. Then 32 new flows of shard 7 miss 60 cycles apart while
  // the host holds tlm_ready low for 40,000 cycles, and the requests left behind the full record FIFO are
  // carried out only when the host resumes. Each flow is then sent at half its rate and must stay green,
  // because a bucket inserted with an old time reads full.
  task automatic test_insert_wait();
    localparam int FLOOD_SHARD = 2;
    localparam int FLOOD = 40005;
    localparam int FLOOD_PACKETS = 200;
    localparam int HOLD_SHARD = 7;
    localparam int HOLD_LANE = HOLD_SHARD % LANES;
    localparam int HOLD = 40000;
    localparam int HOLD_FLOWS = 32;
    localparam int HOLD_PACKETS = 60;
    key_t resident;
    key_t late;
    key_t keys[$];
    int classes[$];
    key_t backlog[$];
    longint limit;
    longint hold_start;
    logic [31:0] dropped_before;
    logic [31:0] dropped;
    logic [11:0] verdict;
    int green;
    int red;
    int missed;
    int red_of[HOLD_FLOWS];
    int red_flows;

    insert_wait_policies(FLOOD_SHARD);
    insert_wait_policies(HOLD_SHARD);
    queue_config(HOLD_SHARD, OP_READ_COUNTER, 16'd7, 64'd0);
    flush_configs();
    dropped_before = counter_seen(HOLD_SHARD, 7);
    resident = key_on_shard(FLOOD_SHARD);
    keys = '{resident};
    classes = '{1};
    make_resident(keys, classes, 1);
    wait_quiet();

    // flood on lane 0, the new flow on lane 1
    late = key_on_shard(FLOOD_SHARD);
    class_of[late] = 1;
    for (int c = 0; c <= FLOOD; c++) push_lookup(0, resident, 64, 2, 0);
    push_idle(1, 5);
    push_lookup(1, late, 10, 1, 0);
    while (!lanes_sent(4'b0011)) @(posedge core_clk);
    if (insertion_seen(FLOOD_SHARD, late))
      fail($sformatf("shard %0d inserted a flow while a flood took every cycle", FLOOD_SHARD));
    limit = edge_count + 1000;
    while (!insertion_seen(FLOOD_SHARD, late) && edge_count < limit) @(posedge core_clk);
    if (!insertion_seen(FLOOD_SHARD, late))
      fail($sformatf("shard %0d: no insertion record within 1,000 cycles of the flood's end", FLOOD_SHARD));
    wait_idle();

    // telemetry hold, with the backlog's misses on lane 3
    tlm_mode = 0;
    hold_start = edge_count;
    for (int i = 0; i < HOLD_FLOWS; i++) begin
      backlog.push_back(key_on_shard(HOLD_SHARD));
      class_of[backlog[i]] = 1;
      push_lookup(HOLD_LANE, backlog[i], 10, 1, 0);
      push_idle(HOLD_LANE, 59);
    end

    // meanwhile the flooded flow at half its rate, 64 bytes every 128 cycles
    for (int i = 0; i < FLOOD_PACKETS; i++) begin
      push_lookup(1, late, 64, 2, 0);
      push_idle(1, 127);
    end
    collect_verdicts(4'b0010, FLOOD_PACKETS);
    green = 0;
    red = 0;
    foreach (collected[1][i]) begin
      if (collected[1][i][V_HIT] && collected[1][i][V_COLOR_LSB +: 2] == COLOR_GREEN) green++;
      if (collected[1][i][V_COLOR_LSB +: 2] == COLOR_RED) red++;
    end
    $display("insert_wait: flow inserted after a flood of %0d cycles, %0d of %0d verdicts green, %0d red", FLOOD,
             green, FLOOD_PACKETS, red);
    if (green != FLOOD_PACKETS)
      fail($sformatf("flow inserted after a flood of %0d cycles, sent at half its rate: %0d of %0d verdicts green, %0d red",
                     FLOOD, green, FLOOD_PACKETS, red));

    // host resumes
    wait_edge(hold_start + HOLD);
    tlm_mode = 1;
    queue_config(HOLD_SHARD, OP_READ_COUNTER, 16'd7, 64'd0);
    flush_configs();
    dropped = counter_seen(HOLD_SHARD, 7) - dropped_before;
    $display("insert_wait: %0d of %0d insertion requests dropped during a telemetry hold of %0d cycles", dropped,
             HOLD_FLOWS, HOLD);
    if (dropped == 0)
      fail($sformatf("no insertion request dropped during a telemetry hold of %0d cycles, so none waited for the host",
                     HOLD));

    // the backlog's flows at half their rate, each 64 bytes every 128 cycles
    for (int p = 0; p < HOLD_PACKETS; p++) begin
      foreach (backlog[i]) begin
        push_lookup(HOLD_LANE, backlog[i], 64, 1, 0);
        push_idle(HOLD_LANE, 3);
      end
    end
    collect_verdicts(4'(1 << HOLD_LANE), HOLD_PACKETS * HOLD_FLOWS);
    green = 0;
    red = 0;
    missed = 0;
    foreach (red_of[i]) red_of[i] = 0;
    foreach (collected[HOLD_LANE][n]) begin
      verdict = collected[HOLD_LANE][n];
      if (!verdict[V_HIT]) missed++;
      else if (verdict[V_COLOR_LSB +: 2] == COLOR_GREEN) green++;
      else if (verdict[V_COLOR_LSB +: 2] == COLOR_RED) begin
        red++;
        red_of[n % HOLD_FLOWS]++;
      end
    end
    red_flows = 0;
    foreach (red_of[i]) if (red_of[i] > 0) red_flows++;
    wait_idle();
    $display("insert_wait: %0d flows after the hold, %0d verdicts green, %0d red, %0d misses", HOLD_FLOWS, green, red,
             missed);
    if (red != 0)
      fail($sformatf("%0d of %0d verdicts red, in %0d of %0d flows inserted around a telemetry hold of %0d cycles", red,
                     HOLD_PACKETS * HOLD_FLOWS, red_flows, HOLD_FLOWS, HOLD));
  endtask

  task automatic test_random();
    key_t key;
    int roll;
    int sh;
    int op;
    logic [63:0] data;
    policy_t p;

    foreach (pool[s]) begin
      queue_config(s, OP_WRITE_PARAM, 16'd0, 64'(pick(2, 6)));
      for (int c = 0; c < 8; c++)
        set_policy(s, c, make_policy(pick(0, 4095), pick(100, 20000), pick(0, 5000), pick(0, 3), pick(0, 3), pick(0, 1)));
    end
    queue_config(pick(0, 7), OP_WRITE_PARAM, 16'd1, 64'(pick(400, 1500)));
    flush_configs();
    foreach (pool[s]) pool[s].delete();
    for (int i = 0; i < 64; i++) begin
      key = key_on_shard(pick(0, 7));
      pool[shard_of(key)].push_back(key);
    end

    tlm_mode = 2;
    tlm_ready_percent = pick(40, 100);
    for (int c = 0; c < 3000; c++) begin
      for (int l = 0; l < LANES; l++) begin
        roll = pick(1, 100);
        sh = pick(0, 7);
        if (roll <= 2) begin
          op = pick(0, 7);
          if (op == OP_WRITE_POLICY) begin
            p = make_policy(pick(0, 4095), pick(100, 20000), pick(0, 5000), pick(0, 3), pick(0, 3), pick(0, 1));
            data = encode_policy(p);
          end else if (op == OP_WRITE_PARAM) begin
            data = 64'(pick(1, 8));
          end else begin
            data = {$urandom, $urandom};
          end
          push_config(l, sh, 4'(op), op == OP_WRITE_PARAM ? 16'd0 : 16'(pick(0, 10)), data);
        end else if (roll <= 65) begin
          if (pool[sh].size() > 0 && pick(1, 100) <= 80) key = pool[sh][pick(0, pool[sh].size() - 1)];
          else key = key_on_shard(sh);
          push_lookup(l, key, pick(1, 2000), pick(0, 20), pick(0, 2000));
        end else begin
          push_idle(l, pick(1, 3));
        end
      end
    end
    wait_lanes(4'hF);
    tlm_mode = 1;
    wait_quiet();
  endtask

  initial begin
    string plus;
    for (int l = 0; l < LANES; l++) ing_desc[l] = '0;
    if ($value$plusargs("test=%s", plus)) test_name = plus;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    if (test_name == "reset_host" || test_name == "reset_both" || test_name == "random") host_stretch = 1.0037;
    host_period = core_period * 1.6 * host_stretch;
    pbuf_offset = longint'($urandom % 65536);
    if (test_name == "time") pbuf_offset = 4096 + 7;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(core_period * 0.37);
        forever begin
          host_clk = 1'b1;
          #(host_period / 2.0);
          host_clk = 1'b0;
          #(host_period / 2.0);
        end
      end
    join_none
    self_check();
    power_on();
    model.verbose = $test$plusargs("trace");
    case (test_name)
      "workload": test_workload();
      "contention": test_contention();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "reset_both": test_reset_both();
      "sketch": begin
        test_sketch();
        sketch_every_word();
        sketch_restart_on_tick();
      end
      "displace": begin
        test_displace();
        test_insert_wait();
      end
      "time": test_time();
      "backpressure": test_backpressure();
      "meter": begin
        test_meter();
        age_step_edge();
      end
      "config": test_config();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
