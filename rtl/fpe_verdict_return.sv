module fpe_verdict_return
  import fpe_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,

  input  logic [SHARDS-1:0]                    shard_valid,
  input  logic [SHARDS-1:0][1:0]               shard_lane,
  input  logic [SHARDS-1:0][VERDICT_W-1:0]     shard_verdict,

  output logic [LANES-1:0]                     verdict_valid,
  output logic [LANES-1:0][VERDICT_W-1:0]      verdict
);

  // stage 11: spine return, shard pins to flops with nothing between
  logic [SHARDS-1:0]                returned;
  logic [SHARDS-1:0][1:0]           returned_lane;
  logic [SHARDS-1:0][VERDICT_W-1:0] returned_verdict;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      returned <= '0;
    end else begin
      returned <= shard_valid;
    end
  end

  always_ff @(posedge clock) begin
    returned_lane <= shard_lane;
    returned_verdict <= shard_verdict;
  end

  // stage 12: lane select into the output flops
  // Every slot takes the same number of cycles after its grant, and a lane is
  // granted once per cycle, so no two shards return to one lane together.
  logic [LANES-1:0][SHARDS-1:0]     owner;
  logic [LANES-1:0][VERDICT_W-1:0]  selected;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      selected[lane] = '0;
      for (int shard = 0; shard < SHARDS; shard++) begin
        owner[lane][shard] = returned[shard] && returned_lane[shard] == 2'(lane);
        selected[lane] = selected[lane] | (returned_verdict[shard] & {VERDICT_W{owner[lane][shard]}});
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      verdict_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        verdict_valid[lane] <= owner[lane] != '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    verdict <= selected;
  end

  // checked from the first clearing edge, before which the power-up state is undefined
  bit cleared = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n) cleared <= 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    single_owner: assert property (@(posedge clock) disable iff (!reset_n || !cleared) $onehot0(owner[lane]));
  end

endmodule
