module fpe_arbiter
  import fpe_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset_n,

  input  logic [LANES-1:0]               head_valid,
  input  logic [LANES-1:0][2:0]          head_shard,
  input  logic [LANES-1:0]               head_config,

  input  logic                           host_down,
  input  logic                           credits_restore,
  input  logic                           credit_return,

  output logic [LANES-1:0]               granted,
  output logic [LANES-1:0]               refused,
  output logic [SHARDS-1:0][LANES-1:0]   grant
);

  localparam int CREDIT_W = $clog2(REPLY_CREDITS + 1);

  // round robin per shard, lane 0 first after reset
  logic [SHARDS-1:0][1:0]       last;
  logic [SHARDS-1:0][LANES-1:0] choice;

  always_comb begin
    for (int shard = 0; shard < SHARDS; shard++) begin
      logic found;
      found = 1'b0;
      choice[shard] = '0;
      for (int step = 1; step <= LANES; step++) begin
        logic [1:0] lane;
        lane = last[shard] + 2'(step);
        if (!found && head_valid[lane] && head_shard[lane] == 3'(shard)) begin
          choice[shard][lane] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last <= {SHARDS{2'(LANES - 1)}};
    end else begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (choice[shard][lane]) begin
            last[shard] <= 2'(lane);
          end
        end
      end
    end
  end

  always_comb begin
    granted = '0;
    for (int shard = 0; shard < SHARDS; shard++) begin
      granted = granted | choice[shard];
    end
  end

  // reply credits, handed out in shard order
  // A configuration grant's place in that order is the number of other
  // configuration grants in the cycle to lower shards.
  logic [LANES-1:0]    config_granted;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] taken;

  assign config_granted = granted & head_config;

  always_comb begin
    taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [CREDIT_W-1:0] place;
      place = '0;
      for (int other = 0; other < LANES; other++) begin
        if (config_granted[other] && head_shard[other] < head_shard[lane]) begin
          place = place + 1'b1;
        end
      end
      refused[lane] = config_granted[lane] && (host_down || place >= credits);
      if (config_granted[lane] && !refused[lane]) begin
        taken = taken + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || credits_restore) begin
      credits <= CREDIT_W'(REPLY_CREDITS);
    end else begin
      credits <= credits - taken + CREDIT_W'(credit_return);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      grant <= '0;
    end else begin
      grant <= choice;
    end
  end

  // checks from the first clearing edge, before which the power-up state is undefined
  bit cleared = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n) cleared <= 1'b1;
  end

  credits_bounded: assert property (@(posedge clock) disable iff (!reset_n || !cleared)
    credits <= CREDIT_W'(REPLY_CREDITS));

endmodule
