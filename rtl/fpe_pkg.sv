package fpe_pkg;

  // descriptor fields
  localparam int DESC_W = 136;
  localparam int KEY_W = 104;
  localparam int CONFIG_CLASS = 31;

  localparam int DESC_KEY_LSB = 32;
  localparam int DESC_LEN_LSB = 18;
  localparam int DESC_CLASS_LSB = 13;
  localparam int DESC_TS_LSB = 0;
  localparam int DESC_PROTO_LSB = 32;
  localparam int DESC_DPORT_LSB = 40;
  localparam int DESC_SPORT_LSB = 56;
  localparam int DESC_DATA_LSB = 72;

  localparam int LEN_W = 14;
  localparam int CLASS_W = 5;
  localparam int TS_W = 13;
  localparam int TIME_W = 16;
  localparam int TAG_W = 48;
  localparam int INDEX_W = 7;
  localparam int SKETCH_INDEX_W = 8;
  localparam int WAYS = 4;
  localparam int SHARDS = 8;
  localparam int LANES = 4;

  // hash layout
  localparam int HASH_W = 74;
  localparam int HASH_SHARD_LSB = 0;
  localparam int HASH_BASE_LSB = 3;
  localparam int HASH_TAG_LSB = 10;
  localparam int HASH_SK0_LSB = 58;
  localparam int HASH_SK1_LSB = 66;

  // request word from the top to a shard
  localparam int REQ_W = 131;
  localparam int REQ_LANE_LSB = 0;
  localparam int REQ_CONFIG_BIT = 2;
  localparam int REQ_REFUSED_BIT = 3;
  localparam int REQ_INDEX_LSB = 4;
  localparam int REQ_TAG_LSB = 32;
  localparam int REQ_SK0_LSB = 80;
  localparam int REQ_SK1_LSB = 88;
  localparam int REQ_LEN_LSB = 96;
  localparam int REQ_CLASS_LSB = 110;
  localparam int REQ_TIME_LSB = 115;
  localparam int REQ_OPCODE_LSB = 4;
  localparam int REQ_ADDR_LSB = 8;
  localparam int REQ_ID_LSB = 24;
  localparam int REQ_DATA_LSB = 40;

  // verdict bits
  localparam int VERDICT_W = 12;
  localparam int V_PASS = 0;
  localparam int V_MARK = 1;
  localparam int V_DROP = 2;
  localparam int V_COLOR_LSB = 3;
  localparam int V_HIT = 5;
  localparam int V_CONFIG = 6;
  localparam int V_REFUSED = 7;
  localparam int V_SHARD_LSB = 8;
  localparam int V_HEAVY = 11;

  localparam logic [1:0] COLOR_GREEN = 2'd0;
  localparam logic [1:0] COLOR_YELLOW = 2'd1;
  localparam logic [1:0] COLOR_RED = 2'd2;
  localparam logic [1:0] COLOR_NONE = 2'd3;

  // telemetry words
  localparam logic [3:0] TLM_INSERTED = 4'd1;
  localparam logic [3:0] TLM_EVICTED = 4'd2;
  localparam logic [3:0] TLM_REPLY = 4'd3;

  // configuration opcodes
  localparam logic [3:0] OP_WRITE_POLICY = 4'd1;
  localparam logic [3:0] OP_READ_POLICY = 4'd2;
  localparam logic [3:0] OP_WRITE_PARAM = 4'd3;
  localparam logic [3:0] OP_READ_PARAM = 4'd4;
  localparam logic [3:0] OP_READ_COUNTER = 4'd5;

  // policy entry
  localparam int POLICY_W = 57;
  localparam int POLICY_RATE_LSB = 0;
  localparam int POLICY_BURST_LSB = 12;
  localparam int POLICY_YELLOW_LSB = 32;
  localparam int POLICY_EXCEED_LSB = 52;
  localparam int POLICY_MISS_LSB = 54;
  localparam int POLICY_INSERT_BIT = 56;

  // shard parameters and counters
  localparam int PARAM_THRESHOLD = 0;
  localparam int PARAM_EPOCH_CYCLES = 1;
  localparam int THRESHOLD_W = 16;
  localparam int EPOCH_CYCLES_W = 24;
  localparam int EPOCH_CYCLES_MIN = 16;
  localparam int SHARD_COUNTERS = 9;
  localparam int COUNTER_W = 32;

  // sketch words
  localparam int SKETCH_ROWS = 2;
  localparam int SKETCH_COUNTER_W = 16;
  localparam int SKETCH_WORD_INDEX_W = 6;
  localparam int SKETCH_AGE_W = 4;

  localparam int REPLY_CREDITS = 4;
  localparam int TLM_FIFO_DEPTH = 16;
  localparam int TLM_RECORD_SLOTS = TLM_FIFO_DEPTH - REPLY_CREDITS;
  localparam int HOST_DRAIN_CYCLES = 64;
  localparam int AGE_STEP_CYCLES = 8192;
  localparam int CLEAR_CYCLES = 128;

  localparam int SHARD_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 40;

  // hash masks, from the xorshift generator in the interface specification
  typedef logic [HASH_W-1:0][KEY_W-1:0] hash_masks_t;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic hash_masks_t hash_masks();
    hash_masks_t masks;
    logic [63:0] state;
    logic [63:0] low;
    logic [63:0] high;
    state = 64'h9E3779B97F4A7C15;
    for (int j = 0; j < HASH_W; j++) begin
      state = xorshift(state);
      low = state;
      state = xorshift(state);
      low = low & state;
      state = xorshift(state);
      low = low & state;
      state = xorshift(state);
      high = state;
      state = xorshift(state);
      high = high & state;
      state = xorshift(state);
      high = high & state;
      masks[j] = {high[KEY_W-65:0], low};
    end
    return masks;
  endfunction

  function automatic logic [INDEX_W-1:0] rotl7(input logic [INDEX_W-1:0] value, input int amount);
    return INDEX_W'((value << amount) | (value >> (INDEX_W - amount)));
  endfunction

  function automatic logic [INDEX_W-1:0] tag_fold(input logic [TAG_W-1:0] tag);
    return tag[6:0] ^ tag[13:7] ^ tag[20:14] ^ tag[27:21] ^ tag[34:28] ^ tag[41:35] ^ {1'b0, tag[47:42]};
  endfunction

  // index offset of way w: base ^ way_offset(tag, w) is the slot of way w
  function automatic logic [INDEX_W-1:0] way_offset(input logic [TAG_W-1:0] tag, input logic [1:0] way);
    logic [INDEX_W-1:0] fold;
    fold = tag_fold(tag);
    case (way)
      2'd0: return '0;
      2'd1: return fold;
      2'd2: return rotl7(fold, 2) ^ 7'h2A;
      default: return rotl7(fold, 4) ^ 7'h55;
    endcase
  endfunction

  // meter state, age kept in flops beside the SRAM word
  localparam int TOKENS_W = 28;
  localparam int RATE_W = 12;
  localparam int BURST_W = 20;
  localparam int BACKOFF_W = 3;
  localparam int STREAK_W = 2;
  localparam int AGE_W = 2;
  localparam int METER_WORD_W = TOKENS_W + RATE_W + TIME_W + BACKOFF_W + STREAK_W;

  typedef struct packed {
    logic [TIME_W-1:0] last;
    logic [RATE_W-1:0] rate;
    logic [AGE_W-1:0]  age;
  } meter_time_t;

  typedef struct packed {
    logic [STREAK_W-1:0]  streak;
    logic [BACKOFF_W-1:0] backoff;
    logic [TOKENS_W-1:0]  tokens;
  } meter_bucket_t;

  // An age counts the age steps since its state's last time was taken. Every
  // register that carries an age takes the step of the edge that loads it, so
  // that no step is lost between the read of a state and its write.
  function automatic logic [AGE_W-1:0] age_after(input logic [AGE_W-1:0] age, input logic step);
    return (step && age != 2'd3) ? age + 2'd1 : age;
  endfunction

  function automatic meter_time_t time_after(input meter_time_t value, input logic step);
    meter_time_t aged;
    aged = value;
    aged.age = age_after(value.age, step);
    return aged;
  endfunction

endpackage
