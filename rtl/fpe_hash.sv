module fpe_hash
  import fpe_pkg::*;
(
  input  logic [KEY_W-1:0]             key,
  output logic [2:0]                   shard,
  output logic [WAYS-1:0][INDEX_W-1:0] way_index,
  output logic [TAG_W-1:0]             tag,
  output logic [SKETCH_INDEX_W-1:0]    sketch_index_0,
  output logic [SKETCH_INDEX_W-1:0]    sketch_index_1
);

  localparam hash_masks_t MASKS = hash_masks();

  // one parity tree per hash bit, about 13 key bits each
  logic [HASH_W-1:0] hash;

  always_comb begin
    for (int bit_index = 0; bit_index < HASH_W; bit_index++) begin
      hash[bit_index] = ^(key & MASKS[bit_index]);
    end
  end

  logic [INDEX_W-1:0] base;

  assign shard = hash[HASH_SHARD_LSB +: 3];
  assign base = hash[HASH_BASE_LSB +: INDEX_W];
  assign tag = hash[HASH_TAG_LSB +: TAG_W];
  assign sketch_index_0 = hash[HASH_SK0_LSB +: SKETCH_INDEX_W];
  assign sketch_index_1 = hash[HASH_SK1_LSB +: SKETCH_INDEX_W];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_index[way] = base ^ way_offset(tag, 2'(way));
  end

endmodule
