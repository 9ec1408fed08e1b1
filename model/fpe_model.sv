package fpe_model;

  import fpe_pkg::*;

  typedef logic [KEY_W-1:0] key_t;
  typedef logic [HASH_W-1:0] hash_t;
  typedef logic [TAG_W-1:0] tag_t;

  // edges from a reset's assertion to the clearing edge of a domain
  localparam int RESET_CLEAR_EDGE = 3;

  // timing freedom allowed by the specification, in core cycles
  localparam int POLICY_CLASSES = 8;
  localparam int VERDICT_DELAY = 11;
  localparam int EPOCH_FUZZ = 12;
  localparam int AGE_FUZZ = 160;
  localparam int CREDIT_RETURN_MAX = 40;
  localparam int DRAIN_END_MIN = HOST_DRAIN_CYCLES;
  localparam int DRAIN_END_MAX = HOST_DRAIN_CYCLES + 8;
  localparam int CORE_RESET_GRACE = 6;
  localparam int EARLY_WORD_LIMIT = 96;
  localparam int RECORD_HOLD = 24;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  int unsigned mismatches;
  int unsigned mismatch_limit = 20;

  function automatic void fail(input string msg);
    mismatches++;
    if (mismatches <= mismatch_limit) $display("MISMATCH %0t: %s", $time, msg);
  endfunction

  // hash matrix
  key_t hash_mask[HASH_W];
  key_t unit_key[HASH_W];
  bit hash_ready;

  function automatic logic [63:0] xorshift_next(input logic [63:0] state);
    logic [63:0] s;
    s = state ^ (state << 13);
    s = s ^ (s >> 7);
    s = s ^ (s << 17);
    return s;
  endfunction

  // unit_key[j] hashes to a word with only bit j set, so any hash value can be reached
  function automatic void build_hash();
    logic [63:0] s;
    logic [63:0] low;
    logic [63:0] high;
    key_t row[HASH_W];
    hash_t inverse[HASH_W];
    key_t swap_row;
    hash_t swap_inverse;
    int pivot[HASH_W];
    int rank;
    int found;

    s = 64'h9E3779B97F4A7C15;
    for (int j = 0; j < HASH_W; j++) begin
      s = xorshift_next(s);
      low = s;
      s = xorshift_next(s);
      low = low & s;
      s = xorshift_next(s);
      low = low & s;
      s = xorshift_next(s);
      high = s;
      s = xorshift_next(s);
      high = high & s;
      s = xorshift_next(s);
      high = high & s;
      hash_mask[j] = {high[KEY_W-65:0], low};
    end

    // gauss-jordan elimination over gf(2)
    for (int j = 0; j < HASH_W; j++) begin
      row[j] = hash_mask[j];
      inverse[j] = '0;
      inverse[j][j] = 1'b1;
    end
    rank = 0;
    for (int c = 0; c < KEY_W; c++) begin
      found = -1;
      for (int r = rank; r < HASH_W; r++) begin
        if (found < 0 && row[r][c]) found = r;
      end
      if (found >= 0) begin
        swap_row = row[found];
        row[found] = row[rank];
        row[rank] = swap_row;
        swap_inverse = inverse[found];
        inverse[found] = inverse[rank];
        inverse[rank] = swap_inverse;
        for (int r = 0; r < HASH_W; r++) begin
          if (r != rank && row[r][c]) begin
            row[r] = row[r] ^ row[rank];
            inverse[r] = inverse[r] ^ inverse[rank];
          end
        end
        pivot[rank] = c;
        rank++;
      end
    end
    if (rank != HASH_W) $fatal(1, "hash matrix has rank %0d", rank);
    for (int j = 0; j < HASH_W; j++) begin
      unit_key[j] = '0;
      for (int r = 0; r < HASH_W; r++) unit_key[j][pivot[r]] = inverse[r][j];
    end
    hash_ready = 1;
  endfunction

  function automatic hash_t key_hash(input key_t key);
    hash_t h;
    if (!hash_ready) build_hash();
    for (int j = 0; j < HASH_W; j++) h[j] = ^(key & hash_mask[j]);
    return h;
  endfunction

  // smallest change to seed whose hash equals wanted on the bits set in care
  function automatic key_t key_for_hash(input key_t seed, input hash_t wanted, input hash_t care);
    hash_t diff;
    key_t key;
    diff = (key_hash(seed) ^ wanted) & care;
    key = seed;
    for (int j = 0; j < HASH_W; j++) begin
      if (diff[j]) key = key ^ unit_key[j];
    end
    return key;
  endfunction

  function automatic logic [2:0] hash_shard(input hash_t h);
    return h[2:0];
  endfunction

  function automatic logic [6:0] hash_base(input hash_t h);
    return h[9:3];
  endfunction

  function automatic tag_t hash_tag(input hash_t h);
    return h[57:10];
  endfunction

  function automatic logic [7:0] hash_sketch(input hash_t h, input int row);
    return row == 0 ? h[65:58] : h[73:66];
  endfunction

  // way indices
  function automatic logic [6:0] rotate7(input logic [6:0] value, input int amount);
    logic [13:0] twice;
    twice = {value, value};
    return twice[13-amount -: 7];
  endfunction

  function automatic logic [6:0] fold7(input tag_t tag);
    logic [6:0] f;
    f = '0;
    for (int i = 0; i < 6; i++) f = f ^ tag[7*i +: 7];
    f = f ^ {1'b0, tag[47:42]};
    return f;
  endfunction

  function automatic logic [6:0] way_index(input logic [6:0] base, input tag_t tag, input int way);
    logic [6:0] f;
    f = fold7(tag);
    case (way)
      0: return base;
      1: return base ^ f;
      2: return base ^ rotate7(f, 2) ^ 7'h2A;
      default: return base ^ rotate7(f, 4) ^ 7'h55;
    endcase
  endfunction

  // time extension
  function automatic logic [15:0] extend_time(input logic [15:0] counter, input logic [12:0] stamp);
    logic [12:0] diff;
    diff = stamp - counter[12:0];
    return counter + {{3{diff[12]}}, diff};
  endfunction

  // policy entries
  typedef struct packed {
    logic insert_enable;
    logic [1:0] miss_action;
    logic [1:0] exceed_action;
    logic [19:0] yellow;
    logic [19:0] burst;
    logic [11:0] rate;
  } policy_t;

  function automatic policy_t decode_policy(input logic [63:0] entry);
    policy_t p;
    p.rate = entry[11:0];
    p.burst = entry[31:12];
    p.yellow = entry[51:32];
    p.exceed_action = entry[53:52];
    p.miss_action = entry[55:54];
    p.insert_enable = entry[56];
    return p;
  endfunction

  function automatic logic [63:0] encode_policy(input policy_t p);
    return {7'd0, p.insert_enable, p.miss_action, p.exceed_action, p.yellow, p.burst, p.rate};
  endfunction

  function automatic int class_slot(input logic [4:0] cls);
    return cls >= POLICY_CLASSES ? 0 : int'(cls);
  endfunction

  // meter
  typedef struct packed {
    logic [27:0] tokens;
    logic [11:0] rate;
    logic [15:0] last;
    logic [2:0] backoff;
    logic [1:0] streak;
  } meter_t;

  typedef struct {
    meter_t meter;
    longint written_early;
    longint written_late;
  } flow_state_t;

  function automatic logic [27:0] meter_refill(input meter_t s, input logic [15:0] t, input policy_t p,
                                                input bit full, output logic [15:0] new_last);
    logic [15:0] d;
    logic [15:0] elapsed;
    logic [28:0] grown;
    logic [27:0] cap;
    cap = {p.burst, 8'd0};
    if (full) begin
      new_last = t;
      return cap;
    end
    d = t - s.last;
    if (d[15] || d == 0) begin
      elapsed = '0;
      new_last = s.last;
    end else begin
      elapsed = d;
      new_last = t;
    end
    grown = 29'(s.tokens) + 29'((28'(elapsed) * 28'(s.rate)) >> s.backoff);
    return grown > 29'(cap) ? cap : grown[27:0];
  endfunction

  function automatic meter_t meter_update(input meter_t s, input logic [15:0] t, input logic [13:0] length,
                                         input policy_t p, input bit full, output logic [1:0] color);
    meter_t n;
    logic [27:0] refilled;
    logic [15:0] new_last;
    logic [27:0] need;
    refilled = meter_refill(s, t, p, full, new_last);
    need = {6'd0, length, 8'd0};
    n = s;
    n.last = new_last;
    if (refilled >= need) begin
      n.tokens = refilled - need;
      color = n.tokens < {p.yellow, 8'd0} ? COLOR_YELLOW : COLOR_GREEN;
      n.streak = 0;
      if (refilled == {p.burst, 8'd0} && s.backoff != 0) n.backoff = s.backoff - 1;
    end else begin
      n.tokens = refilled;
      color = COLOR_RED;
      if (s.streak == 2'd3 && s.backoff != 3'd7) n.backoff = s.backoff + 1;
      n.streak = s.streak + 1;
    end
    return n;
  endfunction

  function automatic logic [11:0] policed_verdict(input logic [1:0] color, input policy_t p, input bit hit,
                                                 input int shard, input bit heavy);
    logic [11:0] v;
    logic [1:0] action;
    v = '0;
    v[V_COLOR_LSB +: 2] = color;
    v[V_HIT] = hit;
    v[V_SHARD_LSB +: 3] = 3'(shard);
    v[V_HEAVY] = heavy;
    if (!hit) begin
      case (p.miss_action)
        2'd0: v[V_PASS] = 1'b1;
        2'd1: begin v[V_PASS] = 1'b1; v[V_MARK] = 1'b1; end
        default: v[V_DROP] = 1'b1;
      endcase
    end else if (color == COLOR_GREEN) begin
      v[V_PASS] = 1'b1;
    end else if (color == COLOR_YELLOW) begin
      v[V_PASS] = 1'b1;
      v[V_MARK] = 1'b1;
    end else begin
      action = p.exceed_action;
      case (action)
        2'd1: begin v[V_PASS] = 1'b1; v[V_MARK] = 1'b1; end
        2'd2: v[V_PASS] = 1'b1;
        default: v[V_DROP] = 1'b1;
      endcase
    end
    return v;
  endfunction

  function automatic logic [11:0] config_verdict(input int shard, input bit refused);
    logic [11:0] v;
    v = '0;
    v[V_COLOR_LSB +: 2] = COLOR_NONE;
    v[V_CONFIG] = 1'b1;
    v[V_REFUSED] = refused;
    v[V_SHARD_LSB +: 3] = 3'(shard);
    return v;
  endfunction

  // descriptors
  function automatic logic [135:0] make_policed(input key_t key, input logic [13:0] length,
                                               input logic [4:0] cls, input logic [12:0] stamp);
    return {key, length, cls, stamp};
  endfunction

  function automatic logic [135:0] make_config(input int shard, input logic [3:0] opcode, input logic [15:0] address,
                                              input logic [15:0] id, input logic [63:0] data);
    return {data, address, id, opcode, 1'b0, 3'(shard), 14'd0, 5'(CONFIG_CLASS), 13'd0};
  endfunction

  function automatic bit desc_is_config(input logic [135:0] desc);
    return desc[DESC_CLASS_LSB +: CLASS_W] == 5'(CONFIG_CLASS);
  endfunction

  typedef struct {
    logic [135:0] desc;
    int lane;
    int serial;
    bit is_config;
    int shard;
    hash_t hash;
    logic [15:0] t_ext;
    longint accept_edge;
    longint grant_edge;
    longint verdict_edge;
    logic [11:0] got;
  } slot_t;

  typedef struct {
    logic [15:0] t_ext;
    logic [11:0] rate;
    logic [19:0] burst;
    longint at;
  } request_t;

  typedef enum int {ABSENT, PENDING, RESIDENT} residency_t;

  class flow_entry;
    key_t key;
    tag_t tag;
    logic [6:0] base;
    residency_t status;
    flow_state_t states[$];
    request_t requests[$];
    int owed_evictions;
    longint owed_edge;
    int requests_at_residency;
    int insert_records;
    int evict_records;
    int requests_total;
    int lookups;
    int hits;

    function new(input key_t key, input hash_t h);
      this.key = key;
      tag = hash_tag(h);
      base = hash_base(h);
      status = ABSENT;
    endfunction
  endclass

  typedef struct {
    int shard;
    logic [3:0] opcode;
    logic [15:0] address;
    bit error;
    logic [15:0] id;
    logic [31:0] data_low;
    logic [31:0] data_high;
    bit any_data;
    int holder;
    int serial;
    longint grant_edge;
  } reply_expect_t;

  function automatic logic [63:0] halve_word(input logic [63:0] value, input int ticks);
    logic [63:0] out;
    for (int c = 0; c < 4; c++) out[16*c +: 16] = ticks >= 15 ? 16'd0 : value[16*c +: 16] >> ticks;
    return out;
  endfunction

  // one hypothesis on the epoch tick phase, with the sketch it implies
  class sketch_phase;
    logic [63:0] value[128];
    longint written[128];
    int carried[128];
    longint start;
    longint period;

    function new();
      foreach (value[w]) begin
        value[w] = '0;
        written[w] = -NEVER;
        carried[w] = 0;
      end
      start = 0;
      period = 65536;
    endfunction

    function sketch_phase copy();
      sketch_phase c;
      c = new();
      c.value = value;
      c.written = written;
      c.carried = carried;
      c.start = start;
      c.period = period;
      return c;
    endfunction

    // ticks fall at start + k * period, k >= 1
    function int ticks(input int word, input longint now);
      longint from;
      longint total;
      if (written[word] == -NEVER) return 15;
      from = written[word] > start ? written[word] : start;
      total = carried[word];
      if (now > from) total += (now - start) / period - (from - start) / period;
      return total > 15 ? 15 : int'(total);
    endfunction

    function void restart(input longint at, input longint new_period);
      foreach (value[w]) if (written[w] != -NEVER) carried[w] = ticks(w, at);
      start = at;
      period = new_period;
    endfunction

    function logic [63:0] read(input int word, input longint now);
      return halve_word(value[word], ticks(word, now));
    endfunction

    function void write(input int word, input logic [63:0] data, input longint now);
      value[word] = data;
      written[word] = now;
      carried[word] = 0;
    endfunction

    function bit same(input sketch_phase other);
      if (start != other.start || period != other.period) return 0;
      foreach (value[w]) begin
        if (value[w] != other.value[w] || written[w] != other.written[w] || carried[w] != other.carried[w]) return 0;
      end
      return 1;
    endfunction
  endclass

  class shard_model;
    int id;
    logic [63:0] policy[POLICY_CLASSES];
    logic [15:0] threshold;
    logic [23:0] epoch_cycles;
    logic [31:0] counters[9];
    flow_entry flows[tag_t];
    sketch_phase phases[$];
    longint age_origin;
    int requests_made;
    int first_hits;
    int resident_misses;
    longint insert_record_edges[$];
    longint evict_record_edges[$];
    logic [31:0] last_counter_read[9];
    bit counter_read_seen[9];
    logic [63:0] record_log[$];

    function new(input int id, input longint age_origin);
      this.id = id;
      this.age_origin = age_origin;
      foreach (policy[i]) policy[i] = '0;
      threshold = 16'd64;
      epoch_cycles = 24'd65536;
      foreach (counters[i]) counters[i] = '0;
      phases.delete();
      start_epochs(age_origin);
    endfunction

    // every surviving phase restarts somewhere near the edge, and equal outcomes merge
    function void start_epochs(input longint at);
      sketch_phase grown[$];
      sketch_phase next;
      bit merged;
      longint period;
      period = epoch_cycles < 16 ? 16 : longint'(epoch_cycles);
      if (phases.size() == 0) begin
        next = new();
        phases.push_back(next);
      end
      foreach (phases[i]) begin
        for (int d = -EPOCH_FUZZ; d <= EPOCH_FUZZ; d++) begin
          next = phases[i].copy();
          next.restart(at + d, period);
          merged = 0;
          foreach (grown[k]) if (!merged && grown[k].same(next)) merged = 1;
          if (!merged) grown.push_back(next);
        end
      end
      phases = grown;
    endfunction

    function void age_steps(input longint early, input longint late, input longint now, output int fewest, output int most);
      longint low;
      longint high;
      low = (now - AGE_FUZZ - age_origin) / AGE_STEP_CYCLES - (late + AGE_FUZZ - age_origin) / AGE_STEP_CYCLES;
      high = (now + AGE_FUZZ - age_origin) / AGE_STEP_CYCLES - (early - AGE_FUZZ - age_origin) / AGE_STEP_CYCLES;
      if (now - AGE_FUZZ < late + AGE_FUZZ) low = 0;
      fewest = low < 0 ? 0 : low > 3 ? 3 : int'(low);
      most = high > 3 ? 3 : int'(high);
    endfunction

    function flow_entry flow_of(input slot_t s);
      tag_t tag;
      tag = hash_tag(s.hash);
      if (!flows.exists(tag)) flows[tag] = new(s.desc[135:32], s.hash);
      return flows[tag];
    endfunction

    function void count_verdict(input logic [11:0] v);
      counters[0] = counters[0] + 1;
      if (v[V_HIT]) counters[1] = counters[1] + 1;
      if (v[V_PASS]) counters[2] = counters[2] + 1;
      if (v[V_MARK]) counters[3] = counters[3] + 1;
      if (v[V_DROP]) counters[4] = counters[4] + 1;
    endfunction

    function string slot_name(input slot_t s);
      return $sformatf("shard %0d lane %0d desc %0d (accepted edge %0d, granted %0d)", id, s.lane, s.serial,
                       s.accept_edge, s.grant_edge);
    endfunction

    function void lookup(input slot_t s, input logic [11:0] got);
      flow_entry f;
      policy_t p;
      logic [13:0] length;
      f = flow_of(s);
      p = decode_policy(policy[class_slot(s.desc[DESC_CLASS_LSB +: CLASS_W])]);
      length = s.desc[DESC_LEN_LSB +: LEN_W];
      f.lookups++;
      if (got[V_HIT] && f.status != ABSENT) lookup_hit(s, got, f, p, length);
      else lookup_miss(s, got, f, p);
    endfunction

    function void lookup_hit(input slot_t s, input logic [11:0] got, input flow_entry f, input policy_t p,
                             input logic [13:0] length);
      flow_state_t prior[$];
      flow_state_t after[$];
      flow_state_t next;
      flow_state_t fallback;
      flow_state_t fallback_before;
      logic [11:0] fallback_verdict;
      logic [11:0] predicted;
      logic [1:0] color;
      int fewest;
      int most;
      bit duplicate;
      bit have_fallback;

      if (f.status == RESIDENT) begin
        prior = f.states;
      end else begin
        foreach (f.requests[i]) begin
          next.meter.tokens = {f.requests[i].burst, 8'd0};
          next.meter.rate = f.requests[i].rate;
          next.meter.last = f.requests[i].t_ext;
          next.meter.backoff = '0;
          next.meter.streak = '0;
          // an inserted state's age counts from its request, as its last time does
          next.written_early = f.requests[i].at;
          next.written_late = f.requests[i].at;
          prior.push_back(next);
        end
      end

      have_fallback = 0;
      foreach (prior[i]) begin
        age_steps(prior[i].written_early, prior[i].written_late, s.grant_edge, fewest, most);
        for (int full = (fewest >= 3); full <= (most >= 3); full++) begin
          next.meter = meter_update(prior[i].meter, s.t_ext, length, p, full[0], color);
          next.written_early = s.grant_edge;
          next.written_late = s.grant_edge;
          predicted = policed_verdict(color, p, 1'b1, id, 1'b0);
          if (!have_fallback) begin
            fallback = next;
            fallback_verdict = predicted;
            fallback_before = prior[i];
            have_fallback = 1;
          end
          if (predicted == got) begin
            duplicate = 0;
            foreach (after[k]) if (after[k].meter == next.meter) duplicate = 1;
            if (!duplicate) after.push_back(next);
          end
        end
      end
      if (after.size() == 0) begin
        fail($sformatf("%s: verdict %03h, expected %03h (flow %012h, tokens %0d, rate %0d, last %0d, backoff %0d, streak %0d, T %0d, length %0d, %0d candidates)",
                       slot_name(s), got, fallback_verdict, f.tag, fallback_before.meter.tokens,
                       fallback_before.meter.rate, fallback_before.meter.last, fallback_before.meter.backoff,
                       fallback_before.meter.streak, s.t_ext, length, prior.size()));
        after.push_back(fallback);
      end

      if (f.status != RESIDENT) begin
        first_hits++;
        f.requests.delete();
        f.requests_at_residency = requests_made;
      end
      f.status = RESIDENT;
      f.states = after;
      f.hits++;
      count_verdict(got);
    endfunction

    function void lookup_miss(input slot_t s, input logic [11:0] got, input flow_entry f, input policy_t p);
      int words[2];
      int lanes[2];
      logic [63:0] grown[2];
      logic [15:0] counts[2];
      logic [15:0] first[2];
      bit outcome[$];
      sketch_phase kept[$];
      bit can_heavy;
      bit can_light;
      bit heavy;
      bit agree;
      logic [11:0] predicted;
      logic [11:0] light;

      if (f.status == RESIDENT) begin
        if (requests_made == f.requests_at_residency)
          fail($sformatf("%s: resident flow %012h missed, but no insertion was requested since it became resident",
                         slot_name(s), f.tag));
        f.owed_evictions++;
        if (f.owed_evictions == 1) f.owed_edge = s.grant_edge;
        resident_misses++;
        f.status = ABSENT;
        f.states.delete();
      end else if (got[V_HIT]) begin
        fail($sformatf("%s: hit for flow %012h, which is not resident and has no insertion request", slot_name(s), f.tag));
      end

      // each tick phase still possible gives one outcome
      for (int r = 0; r < 2; r++) begin
        words[r] = r * 64 + int'(hash_sketch(s.hash, r) >> 2);
        lanes[r] = int'(hash_sketch(s.hash, r) & 8'd3);
      end
      can_heavy = 0;
      can_light = 0;
      foreach (phases[i]) begin
        for (int r = 0; r < 2; r++) begin
          grown[r] = phases[i].read(words[r], s.grant_edge);
          if (grown[r][16*lanes[r] +: 16] != 16'hFFFF) grown[r][16*lanes[r] +: 16] = grown[r][16*lanes[r] +: 16] + 1;
          counts[r] = grown[r][16*lanes[r] +: 16];
        end
        outcome.push_back(threshold != 0 && counts[0] >= threshold && counts[1] >= threshold);
        if (outcome[i]) can_heavy = 1;
        else can_light = 1;
        if (i == 0) begin
          first[0] = counts[0];
          first[1] = counts[1];
        end
      end

      light = policed_verdict(COLOR_NONE, p, 1'b0, id, 1'b0);
      predicted = light;
      predicted[V_HEAVY] = outcome[0];
      agree = (got == light && can_light) || (got == (light | 12'h800) && can_heavy);
      if (!agree) begin
        fail($sformatf("%s: verdict %03h, expected %03h%s (miss, flow %012h, sketch counters %0d and %0d, threshold %0d)",
                       slot_name(s), got, predicted, can_heavy && can_light ? " or heavy" : "", f.tag,
                       first[0], first[1], threshold));
        heavy = outcome[0];
      end else begin
        heavy = got[V_HEAVY];
      end

      foreach (phases[i]) begin
        if (outcome[i] == heavy) begin
          for (int r = 0; r < 2; r++) begin
            grown[r] = phases[i].read(words[r], s.grant_edge);
            if (grown[r][16*lanes[r] +: 16] != 16'hFFFF) grown[r][16*lanes[r] +: 16] = grown[r][16*lanes[r] +: 16] + 1;
            phases[i].write(words[r], grown[r], s.grant_edge);
          end
          kept.push_back(phases[i]);
        end
      end
      phases = kept;

      if (heavy && p.insert_enable) begin
        request_t q;
        q.t_ext = s.t_ext;
        q.rate = p.rate;
        q.burst = p.burst;
        q.at = s.grant_edge;
        f.requests.push_back(q);
        f.requests_total++;
        requests_made++;
        if (f.status == ABSENT) f.status = PENDING;
      end
      count_verdict(agree ? got : predicted);
    endfunction

    function int count_before(input longint edges[$], input longint at);
      int n;
      n = 0;
      foreach (edges[i]) if (edges[i] < at) n++;
      return n;
    endfunction

    // runs an executed configuration descriptor and gives its reply
    function reply_expect_t configure(input slot_t s);
      reply_expect_t r;
      logic [3:0] opcode;
      logic [15:0] address;
      logic [63:0] data;
      int low;
      int high;
      opcode = s.desc[DESC_PROTO_LSB + 4 +: 4];
      address = s.desc[DESC_SPORT_LSB +: 16];
      data = s.desc[DESC_DATA_LSB +: 64];
      r.shard = id;
      r.opcode = opcode;
      r.address = address;
      r.holder = -1;
      r.id = s.desc[DESC_DPORT_LSB +: 16];
      r.error = 0;
      r.data_low = '0;
      r.data_high = '0;
      r.any_data = 0;
      r.grant_edge = s.grant_edge;
      r.serial = s.serial;
      case (opcode)
        OP_WRITE_POLICY: begin
          if (address < POLICY_CLASSES) policy[address] = {7'd0, data[56:0]};
          else r.error = 1;
        end
        OP_READ_POLICY: begin
          if (address[15:6] == 0 && address[4:0] < POLICY_CLASSES)
            r.data_low = address[5] ? policy[address[4:0]][63:32] : policy[address[4:0]][31:0];
          else r.error = 1;
        end
        OP_WRITE_PARAM: begin
          if (address == 0) threshold = data[15:0];
          else if (address == 1) begin
            epoch_cycles = data[23:0];
            start_epochs(s.grant_edge);
          end else r.error = 1;
        end
        OP_READ_PARAM: begin
          if (address == 0) r.data_low = {16'd0, threshold};
          else if (address == 1) r.data_low = {8'd0, epoch_cycles};
          else r.error = 1;
        end
        OP_READ_COUNTER: begin
          if (address <= 4) r.data_low = counters[address];
          else if (address <= 8) begin
            // counted by the insertion engine, whose timing is free
            case (address)
              5: begin
                low = first_hits;
                if (count_before(insert_record_edges, s.grant_edge) > low) low = count_before(insert_record_edges, s.grant_edge);
                high = requests_made;
              end
              6: begin
                low = resident_misses;
                if (count_before(evict_record_edges, s.grant_edge) > low) low = count_before(evict_record_edges, s.grant_edge);
                high = requests_made;
              end
              7: begin
                low = 0;
                high = requests_made;
              end
              default: begin
                low = 0;
                high = 3 * requests_made;
              end
            endcase
            r.data_low = low;
            r.data_high = high;
          end else r.error = 1;
        end
        default: r.error = 1;
      endcase
      if (r.data_high < r.data_low) r.data_high = r.data_low;
      return r;
    endfunction

    // checks one flow record; 1 means the flow is not known yet
    function int flow_record(input logic [63:0] word, input longint at, input bit lenient);
      tag_t tag;
      int way;
      logic [6:0] index;
      flow_entry f;
      tag = word[47:0];
      way = int'(word[56:55]);
      index = word[54:48];
      if (!flows.exists(tag)) return 1;
      f = flows[tag];
      if (way_index(f.base, tag, way) != index) begin
        fail($sformatf("shard %0d record %016h: way %0d index %0d is not a slot of flow %012h (base %0d)", id, word,
                       way, index, tag, f.base));
        return 0;
      end
      if (word[63:60] == TLM_INSERTED) begin
        if (f.insert_records >= f.requests_total) return 1;
        if (f.insert_records > f.evict_records)
          fail($sformatf("shard %0d: second insertion record for flow %012h with no eviction record between", id, tag));
        f.insert_records++;
        insert_record_edges.push_back(at);
      end else begin
        if (f.evict_records >= f.insert_records && !lenient) return 1;
        f.evict_records++;
        evict_record_edges.push_back(at);
        if (f.owed_evictions > 0) f.owed_evictions--;
        else if (f.status == RESIDENT) begin
          f.status = ABSENT;
          f.states.delete();
        end
      end
      record_log.push_back(word);
      return 0;
    endfunction
  endclass

  typedef struct {
    longint grant_edge;
    longint take_edge;
    bit released;
  } credit_holder_t;

  typedef struct {
    longint asserted;
    longint released;
  } host_window_t;

  typedef struct {
    logic [63:0] data;
    longint at;
    longint hold;
  } word_t;

  class engine_model;
    shard_model shards[SHARDS];
    slot_t waiting[LANES][$];
    slot_t flying[LANES][$];
    slot_t arriving[$];
    int round_robin[SHARDS];
    longint lane_blocked[LANES];
    bit time_loaded;
    longint time_edge;
    logic [15:0] time_value;
    credit_holder_t holders[$];
    host_window_t host_windows[$];
    reply_expect_t replies[$];
    reply_expect_t grace_replies[$];
    longint grace_until;
    word_t early_words[$];
    longint core_reset_edge;
    bit in_core_reset;
    bit clear_pending;
    longint clear_edge;
    int reset_verdicts[RESET_CLEAR_EDGE];
    longint last_host_reset_release;
    bit host_reset_seen;
    int serial;
    int verdicts;
    int lost_in_reset;
    int max_latency;
    bit contended;
    bit verbose;
    int replies_taken;
    int records_taken;
    longint now;

    function new();
      if (!hash_ready) build_hash();
      for (int i = 0; i < LANES; i++) lane_blocked[i] = -NEVER;
      core_reset(0);
      in_core_reset = 0;
      last_host_reset_release = -NEVER;
    endfunction

    function void core_reset(input longint at);
      for (int i = 0; i < LANES; i++) begin
        lost_in_reset += waiting[i].size() + flying[i].size();
        foreach (flying[i][k]) begin
          if (flying[i][k].is_config) begin
            reply_expect_t r;
            r.shard = flying[i][k].shard;
            r.opcode = flying[i][k].desc[DESC_PROTO_LSB + 4 +: 4];
            r.id = flying[i][k].desc[DESC_DPORT_LSB +: 16];
            r.any_data = 1;
            r.error = 0;
            r.holder = -1;
            grace_replies.push_back(r);
          end
        end
        waiting[i].delete();
        flying[i].delete();
      end
      lost_in_reset += arriving.size();
      arriving.delete();
      foreach (replies[i]) begin
        grace_replies.push_back(replies[i]);
        grace_replies[grace_replies.size()-1].holder = -1;
      end
      replies.delete();
      host_reset_seen = 0;
      early_words.delete();
      grace_until = at + CORE_RESET_GRACE;
      for (int s = 0; s < SHARDS; s++) begin
        shards[s] = new(s, at);
        round_robin[s] = LANES - 1;
      end
      holders.delete();
      time_loaded = 0;
      in_core_reset = 1;
      core_reset_edge = at;
    endfunction

    // The core domain runs on until the clearing edge, the third after the
    // assertion. Verdicts due until then are given, and grants made meanwhile
    // are lost with it, so none is modelled.
    function void core_assert(input longint at);
      clear_pending = 1;
      clear_edge = at + RESET_CLEAR_EDGE;
    endfunction

    function void core_release(input longint at);
      if (clear_pending) fail($sformatf("core reset released at edge %0d, before its clearing edge %0d", at, clear_edge));
      for (int s = 0; s < SHARDS; s++) shards[s].age_origin = at;
      in_core_reset = 0;
    endfunction

    function void clear_done(input longint at);
      for (int s = 0; s < SHARDS; s++) begin
        shards[s].phases.delete();
        shards[s].start_epochs(at);
      end
    endfunction

    function void host_reset(input longint at);
      host_window_t w;
      w.asserted = at;
      w.released = -1;
      host_windows.push_back(w);
      replies.delete();
      early_words.delete();
      host_reset_seen = 1;
    endfunction

    function void host_release(input longint at);
      if (host_windows.size() > 0) host_windows[host_windows.size()-1].released = at;
      last_host_reset_release = at;
    endfunction

    // 0: host up, 1: configuration certainly refused, 2: either
    function int host_down_at(input longint at);
      int state;
      state = 0;
      foreach (host_windows[i]) begin
        if (at <= host_windows[i].asserted + RESET_CLEAR_EDGE) continue;
        if (at == host_windows[i].asserted + RESET_CLEAR_EDGE + 1) begin
          if (state == 0) state = 2;
        end else if (host_windows[i].released < 0 || at <= host_windows[i].released + DRAIN_END_MIN) begin
          state = 1;
        end else if (at <= host_windows[i].released + DRAIN_END_MAX) begin
          if (state == 0) state = 2;
        end
      end
      return state;
    endfunction

    // credits certainly and possibly free at a grant edge
    function void credits_at(input longint at, output int fewest, output int most);
      int held;
      int maybe;
      int state;
      held = 0;
      maybe = 0;
      foreach (holders[i]) begin
        if (holders[i].grant_edge > at) continue;
        state = 0;
        if (holders[i].take_edge >= 0 && holders[i].take_edge < at) begin
          state = at >= holders[i].take_edge + CREDIT_RETURN_MAX ? 2 : 1;
        end
        foreach (host_windows[w]) begin
          if (host_windows[w].asserted + RESET_CLEAR_EDGE + 1 >= holders[i].grant_edge && host_windows[w].released >= 0) begin
            if (at > host_windows[w].released + DRAIN_END_MAX) state = 2;
            else if (at > host_windows[w].released + DRAIN_END_MIN && state == 0) state = 1;
          end
        end
        if (state == 0) held++;
        else if (state == 1) maybe++;
      end
      most = REPLY_CREDITS - held;
      fewest = REPLY_CREDITS - held - maybe;
      if (fewest < 0) fewest = 0;
      if (most < 0) most = 0;
    endfunction

    function void accept(input int lane, input logic [135:0] desc, input longint at);
      slot_t s;
      s.desc = desc;
      s.lane = lane;
      s.serial = serial++;
      s.is_config = desc_is_config(desc);
      s.accept_edge = at;
      s.grant_edge = -1;
      s.verdict_edge = -1;
      if (s.is_config) begin
        s.shard = int'(desc[DESC_PROTO_LSB +: 3]);
        s.hash = '0;
        s.t_ext = '0;
      end else begin
        s.hash = key_hash(desc[135:32]);
        s.shard = int'(hash_shard(s.hash));
        if (!time_loaded) begin
          time_loaded = 1;
          time_edge = at;
          time_value = {3'b000, desc[DESC_TS_LSB +: TS_W]};
        end
        s.t_ext = extend_time(time_value + 16'(at - time_edge), desc[DESC_TS_LSB +: TS_W]);
      end
      arriving.push_back(s);
    endfunction

    function longint first_verdict_edge();
      longint e;
      e = NEVER;
      for (int l = 0; l < LANES; l++) if (flying[l].size() > 0 && flying[l][0].verdict_edge < e) e = flying[l][0].verdict_edge;
      return e;
    endfunction

    function bit idle();
      for (int l = 0; l < LANES; l++) if (waiting[l].size() > 0 || flying[l].size() > 0) return 0;
      return arriving.size() == 0;
    endfunction

    function bit lane_busy(input int lane);
      foreach (arriving[i]) if (arriving[i].lane == lane) return 1;
      return waiting[lane].size() > 0 || flying[lane].size() > 0;
    endfunction

    function int backlog(input int lane);
      int n;
      n = waiting[lane].size();
      foreach (arriving[i]) if (arriving[i].lane == lane) n++;
      return n;
    endfunction

    // one rising edge of core_clk: grants, queue writes, then the verdicts sampled at it
    function void edge_step(input longint at, input bit [3:0] vrd_valid, input logic [11:0] vrd[4]);
      slot_t done[$];
      slot_t s;
      int lane;
      now = at;

      for (int sh = 0; sh < SHARDS && !clear_pending; sh++) begin
        for (int k = 1; k <= LANES; k++) begin
          lane = (round_robin[sh] + k) % LANES;
          if (waiting[lane].size() > 0 && waiting[lane][0].shard == sh && waiting[lane][0].grant_edge < 0) begin
            waiting[lane][0].grant_edge = at;
            round_robin[sh] = lane;
            break;
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (waiting[l].size() > 0 && !clear_pending) begin
          if (waiting[l][0].grant_edge == at) begin
            s = waiting[l].pop_front();
            s.verdict_edge = at + VERDICT_DELAY;
            flying[l].push_back(s);
          end else begin
            lane_blocked[l] = at;
            contended = 1;
          end
        end
      end
      foreach (arriving[i]) waiting[arriving[i].lane].push_back(arriving[i]);
      arriving.delete();

      for (int l = 0; l < LANES; l++) begin
        if (vrd_valid[l]) begin
          if (flying[l].size() == 0 || flying[l][0].verdict_edge > at) begin
            fail($sformatf("lane %0d: verdict %03h at edge %0d with no descriptor due", l, vrd[l], at));
          end else begin
            s = flying[l].pop_front();
            if (s.verdict_edge < at)
              fail($sformatf("lane %0d desc %0d: verdict at edge %0d, due at %0d", l, s.serial, at, s.verdict_edge));
            if (at - s.accept_edge > max_latency) max_latency = int'(at - s.accept_edge);
            s.got = vrd[l];
            done.push_back(s);
            verdicts++;
            if (clear_pending) reset_verdicts[RESET_CLEAR_EDGE - int'(clear_edge - at) - 1]++;
          end
        end
        while (flying[l].size() > 0 && (flying[l][0].verdict_edge < at ||
                                         (clear_pending && at == clear_edge && flying[l][0].verdict_edge == at))) begin
          s = flying[l].pop_front();
          fail($sformatf("lane %0d desc %0d (shard %0d): no verdict at edge %0d", l, s.serial, s.shard, s.verdict_edge));
        end
      end

      // slots of one grant edge run in shard order, as the credits do
      done.sort() with (item.shard);
      foreach (done[i]) begin
        if (done[i].is_config) run_config(done[i], done[i].got);
        else shards[done[i].shard].lookup(done[i], done[i].got);
      end

      retry_early(at);

      // the clearing edge of a core reset
      if (clear_pending && at == clear_edge) begin
        clear_pending = 0;
        core_reset(at);
      end
    endfunction

    function void run_config(input slot_t s, input logic [11:0] got);
      int down;
      int fewest;
      int most;
      bit may_refuse;
      bit may_run;
      bit refused;
      bit discard;
      credit_holder_t h;
      reply_expect_t r;

      down = host_down_at(s.grant_edge);
      credits_at(s.grant_edge, fewest, most);
      may_refuse = down != 0 || fewest == 0;
      may_run = down != 1 && most > 0;
      if ((got & ~(12'(1) << V_REFUSED)) != config_verdict(s.shard, 1'b0)) begin
        fail($sformatf("lane %0d desc %0d: configuration verdict %03h, expected %03h", s.lane, s.serial, got,
                       config_verdict(s.shard, !may_run)));
      end
      refused = got[V_REFUSED];
      if (verbose)
        $display("trace edge %0d: lane %0d desc %0d shard %0d opcode %0d granted %0d %s, credits %0d to %0d, host %0d", now,
                 s.lane, s.serial, s.shard, s.desc[DESC_PROTO_LSB + 4 +: 4], s.grant_edge,
                 refused ? "refused" : "executed", fewest, most, down);
      if (refused && !may_refuse) begin
        fail($sformatf("lane %0d desc %0d (shard %0d, granted %0d): refused with %0d credits free", s.lane, s.serial,
                       s.shard, s.grant_edge, fewest));
        refused = 0;
      end else if (!refused && !may_run) begin
        fail($sformatf("lane %0d desc %0d (shard %0d, granted %0d): executed %0s", s.lane, s.serial, s.shard,
                       s.grant_edge, down == 1 ? "during a host reset or its drain" : "with no credit free"));
        refused = 1;
      end
      if (refused) return;

      r = shards[s.shard].configure(s);
      discard = 0;
      foreach (host_windows[w]) if (host_windows[w].asserted + RESET_CLEAR_EDGE + 1 >= s.grant_edge) discard = 1;
      h.grant_edge = s.grant_edge;
      h.take_edge = -1;
      h.released = 0;
      holders.push_back(h);
      r.holder = holders.size() - 1;
      if (!discard) replies.push_back(r);
    endfunction

    function bit reply_matches(input reply_expect_t r, input logic [63:0] word);
      return word[63:60] == TLM_REPLY && word[59:57] == 3'(r.shard) && word[56] == r.error &&
             word[55:52] == r.opcode && word[51:48] == 4'd0 && word[47:32] == r.id &&
             (r.any_data || (word[31:0] >= r.data_low && word[31:0] <= r.data_high));
    endfunction

    // 0 matched or failed, 1 try again later
    function int take_word(input logic [63:0] word, input longint at, input bit late);
      int sh;
      int result;
      sh = int'(word[59:57]);
      if (at <= grace_until) begin
        foreach (grace_replies[i]) begin
          if (reply_matches(grace_replies[i], word)) begin
            grace_replies.delete(i);
            return 0;
          end
        end
        if (word[63:60] == TLM_INSERTED || word[63:60] == TLM_EVICTED) return 0;
      end
      case (word[63:60])
        TLM_REPLY: begin
          foreach (replies[i]) begin
            if (replies[i].shard == sh) begin
              if (!reply_matches(replies[i], word)) begin
                fail($sformatf("reply %016h from shard %0d, expected error %0d opcode %0d id %04h data %0d..%0d", word,
                               sh, replies[i].error, replies[i].opcode, replies[i].id, replies[i].data_low,
                               replies[i].data_high));
              end
              if (replies[i].opcode == OP_READ_COUNTER && !replies[i].error && replies[i].address <= 8) begin
                shards[sh].last_counter_read[replies[i].address] = word[31:0];
                shards[sh].counter_read_seen[replies[i].address] = 1;
              end
              if (replies[i].holder >= 0 && replies[i].holder < holders.size()) holders[replies[i].holder].take_edge = at;
              replies.delete(i);
              replies_taken++;
              return 0;
            end
          end
          if (!late) return 1;
          fail($sformatf("reply %016h from shard %0d with no configuration descriptor outstanding", word, sh));
          return 0;
        end
        TLM_INSERTED, TLM_EVICTED: begin
          result = shards[sh].flow_record(word, at, late && host_reset_seen);
          if (result == 0) records_taken++;
          if (result == 0 || !late) return result;
          fail($sformatf("%s record %016h from shard %0d names flow %012h, which was never requested",
                         word[63:60] == TLM_INSERTED ? "insertion" : "eviction", word, sh, word[47:0]));
          return 0;
        end
        default: begin
          fail($sformatf("telemetry word %016h has unknown type %0d", word, word[63:60]));
          return 0;
        end
      endcase
    endfunction

    // an eviction record can overtake the verdicts of lookups that hit the flow just before it left
    function bit held_behind(input logic [63:0] word, input word_t held[$]);
      if (word[63:60] != TLM_INSERTED && word[63:60] != TLM_EVICTED) return 0;
      foreach (held[i]) begin
        if (held[i].data[63:60] == TLM_EVICTED && held[i].data[59:57] == word[59:57] && held[i].data[47:0] == word[47:0])
          return 1;
      end
      return 0;
    endfunction

    function void telemetry(input logic [63:0] word, input longint at);
      word_t w;
      if (verbose) $display("trace edge %0d: telemetry %016h", at, word);
      w.data = word;
      w.at = at;
      w.hold = at + RECORD_HOLD;
      if ((word[63:60] == TLM_EVICTED || held_behind(word, early_words)) && !(at <= grace_until)) early_words.push_back(w);
      else if (take_word(word, at, 0) == 1) early_words.push_back(w);
    endfunction

    function void retry_early(input longint at);
      word_t keep[$];
      foreach (early_words[i]) begin
        if (at < early_words[i].hold || held_behind(early_words[i].data, keep))
          keep.push_back(early_words[i]);
        else if (take_word(early_words[i].data, early_words[i].at, at > early_words[i].at + EARLY_WORD_LIMIT) == 1)
          keep.push_back(early_words[i]);
      end
      early_words = keep;
    endfunction

    function int outstanding_replies();
      return replies.size();
    endfunction

    // closing checks once traffic and telemetry have drained
    function void finish(input longint at);
      foreach (early_words[i]) void'(take_word(early_words[i].data, early_words[i].at, 1));
      early_words.delete();
      for (int l = 0; l < LANES; l++) begin
        if (waiting[l].size() + flying[l].size() > 0)
          fail($sformatf("lane %0d: %0d descriptors never answered", l, waiting[l].size() + flying[l].size()));
      end
      foreach (replies[i])
        fail($sformatf("shard %0d: reply to desc %0d (opcode %0d, id %04h) never arrived", replies[i].shard,
                       replies[i].serial, replies[i].opcode, replies[i].id));
      for (int s = 0; s < SHARDS; s++) begin
        foreach (shards[s].flows[tag]) begin
          if (shards[s].flows[tag].owed_evictions > 0 &&
              shards[s].flows[tag].owed_edge > last_host_reset_release + DRAIN_END_MAX)
            fail($sformatf("shard %0d: flow %012h stopped hitting at edge %0d but no eviction record came", s, tag,
                           shards[s].flows[tag].owed_edge));
        end
      end
    endfunction

    // insertions and evictions are all recorded unless a host reset dropped some
    function void check_record_counters();
      logic [31:0] inserted;
      logic [31:0] evicted;
      logic [31:0] dropped;
      for (int s = 0; s < SHARDS; s++) begin
        if (!(shards[s].counter_read_seen[5] && shards[s].counter_read_seen[6] && shards[s].counter_read_seen[8])) continue;
        inserted = shards[s].last_counter_read[5];
        evicted = shards[s].last_counter_read[6];
        dropped = shards[s].last_counter_read[8];
        if (!host_reset_seen) begin
          if (dropped != 0) fail($sformatf("shard %0d: %0d flow records dropped with no host reset", s, dropped));
          if (inserted != shards[s].insert_record_edges.size())
            fail($sformatf("shard %0d: %0d insertions counted, %0d insertion records received", s, inserted,
                           shards[s].insert_record_edges.size()));
          if (evicted != shards[s].evict_record_edges.size())
            fail($sformatf("shard %0d: %0d evictions counted, %0d eviction records received", s, evicted,
                           shards[s].evict_record_edges.size()));
        end else if (inserted + evicted < shards[s].insert_record_edges.size() + shards[s].evict_record_edges.size()) begin
          fail($sformatf("shard %0d: %0d insertions and evictions counted, %0d records received", s, inserted + evicted,
                         shards[s].insert_record_edges.size() + shards[s].evict_record_edges.size()));
        end
      end
    endfunction
  endclass

endpackage
