module fpe_lane
  import fpe_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          lanes_enabled,
  input  logic                          test_enable,

  input  logic                          ingress_valid,
  input  logic [DESC_W-1:0]             ingress_desc,
  input  logic                          ingress_open,
  output logic                          ready,

  output logic                          policed,
  output logic [TS_W-1:0]               stamp,
  input  logic [TIME_W-1:0]             extended,

  output logic                          head_valid,
  output logic [2:0]                    head_shard,
  output logic                          head_config,
  input  logic                          granted,
  input  logic                          refused,

  output logic [REQ_W-1:REQ_CONFIG_BIT] request
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BODY_W = REQ_W - REQ_INDEX_LSB;

  typedef struct packed {
    logic [2:0]        shard;
    logic              configuration;
    logic [BODY_W-1:0] body;
  } entry_t;

  // stage 0: pins straight into flops
  logic              input_valid;
  logic [DESC_W-1:0] input_desc;
  logic              input_offered;
  logic              arrived;

  always_ff @(posedge clock) begin
    input_valid <= ingress_valid;
    input_desc <= ingress_desc;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      input_offered <= 1'b0;
    end else begin
      input_offered <= ingress_open;
    end
  end

  assign arrived = input_valid && input_offered;

  // stage 1: hash and request body
  logic                             is_config;
  logic [2:0]                       hash_shard;
  logic [WAYS-1:0][INDEX_W-1:0]     way_index;
  logic [TAG_W-1:0]                 tag;
  logic [SKETCH_INDEX_W-1:0]        sketch_index_0;
  logic [SKETCH_INDEX_W-1:0]        sketch_index_1;
  entry_t                           arriving;

  assign is_config = input_desc[DESC_CLASS_LSB +: CLASS_W] == CLASS_W'(CONFIG_CLASS);
  assign policed = arrived && !is_config;
  assign stamp = input_desc[DESC_TS_LSB +: TS_W];

  fpe_hash u_hash (
    .key(input_desc[DESC_KEY_LSB +: KEY_W]),
    .shard(hash_shard),
    .way_index(way_index),
    .tag(tag),
    .sketch_index_0(sketch_index_0),
    .sketch_index_1(sketch_index_1)
  );

  always_comb begin
    arriving.configuration = is_config;
    if (is_config) begin
      arriving.shard = input_desc[DESC_PROTO_LSB +: 3];
      arriving.body = '0;
      arriving.body[REQ_OPCODE_LSB - REQ_INDEX_LSB +: 4] = input_desc[DESC_PROTO_LSB + 4 +: 4];
      arriving.body[REQ_ADDR_LSB - REQ_INDEX_LSB +: 16] = input_desc[DESC_SPORT_LSB +: 16];
      arriving.body[REQ_ID_LSB - REQ_INDEX_LSB +: 16] = input_desc[DESC_DPORT_LSB +: 16];
      arriving.body[REQ_DATA_LSB - REQ_INDEX_LSB +: 64] = input_desc[DESC_DATA_LSB +: 64];
    end else begin
      arriving.shard = hash_shard;
      arriving.body[REQ_TAG_LSB - REQ_INDEX_LSB - 1:0] = way_index;
      arriving.body[REQ_TAG_LSB - REQ_INDEX_LSB +: TAG_W] = tag;
      arriving.body[REQ_SK0_LSB - REQ_INDEX_LSB +: SKETCH_INDEX_W] = sketch_index_0;
      arriving.body[REQ_SK1_LSB - REQ_INDEX_LSB +: SKETCH_INDEX_W] = sketch_index_1;
      arriving.body[REQ_LEN_LSB - REQ_INDEX_LSB +: LEN_W] = input_desc[DESC_LEN_LSB +: LEN_W];
      arriving.body[REQ_CLASS_LSB - REQ_INDEX_LSB +: CLASS_W] = input_desc[DESC_CLASS_LSB +: CLASS_W];
      arriving.body[REQ_TIME_LSB - REQ_INDEX_LSB +: TIME_W] = extended;
    end
  end

  // shifting queue, head in entry 0, written straight into the head when empty
  logic   [QUEUE_DEPTH-1:0] filled;
  entry_t [QUEUE_DEPTH-1:0] entry;
  logic   [QUEUE_DEPTH:0]   shifted_filled;
  logic   [QUEUE_DEPTH-1:0] write_slot;

  assign shifted_filled = granted ? {2'b00, filled[QUEUE_DEPTH-1:1]} : {1'b0, filled};

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      write_slot[slot] = arrived && !shifted_filled[slot] && (slot == 0 || shifted_filled[slot - 1]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      filled <= '0;
    end else begin
      filled <= shifted_filled[QUEUE_DEPTH-1:0] | write_slot;
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic   slot_clock;
    entry_t next_entry;
    entry_t stored;

    fpe_clock_gate u_gate (
      .clock(clock),
      .enable(granted | write_slot[slot]),
      .test_enable(test_enable),
      .gated_clock(slot_clock)
    );

    if (slot == QUEUE_DEPTH - 1) begin : g_last
      assign next_entry = arriving;
    end else begin : g_inner
      assign next_entry = write_slot[slot] ? arriving : entry[slot + 1];
    end

    always_ff @(posedge slot_clock) begin
      stored <= next_entry;
    end

    assign entry[slot] = stored;
  end

  assign head_valid = filled[0];
  assign head_shard = entry[0].shard;
  assign head_config = entry[0].configuration;

  // Ready assumes a transfer in every cycle that it is offered, because the
  // valid pin may only feed its own flop. The queue, the stage 0 flop and the
  // transfer it may take next must then fit in four entries.
  logic [2:0] committed;

  always_comb begin
    committed = 3'(arrived) + 3'(ready);
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      committed = committed + 3'(shifted_filled[slot]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= lanes_enabled && committed < 3'(QUEUE_DEPTH);
    end
  end

  // stage 2: request bus register, driving the spine
  always_ff @(posedge clock) begin
    request <= {entry[0].body, refused, entry[0].configuration};
  end

endmodule
