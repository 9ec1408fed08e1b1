module fpe_meter
  import fpe_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         test_enable,
  input  logic                         age_step,

  input  logic                         active_s5,
  input  logic                         hit_s5,
  input  logic                         stash_hit_s5,
  input  logic [WAYS-1:0]              bank_way_s5,
  input  logic                         bank_write_s5,
  input  logic                         bank_fresh_s5,
  input  logic                         bank_moved_s5,
  input  logic                         stash_write_s5,
  input  logic [WAYS-1:0][4:1]         same_index_s5,
  input  meter_time_t [WAYS-1:0]       bank_time_s5,
  input  meter_bucket_t [WAYS-1:0]     bank_bucket_s5,

  input  logic [TIME_W-1:0]            time_s6,
  input  logic [RATE_W-1:0]            rate_s6,
  input  logic [AGE_W-1:0]             fresh_age_s6,
  input  logic [LEN_W-1:0]             length_s7,
  input  logic [BURST_W-1:0]           burst_s7,
  input  logic [BURST_W-1:0]           yellow_s7,
  input  logic [BURST_W-1:0]           burst_s8,

  output logic [11:7][WAYS-1:0]        bank_write_way,
  output meter_time_t [11:7]           bank_time,
  output meter_bucket_t [11:9]         bank_bucket,

  output logic                         hit_s9,
  output logic [1:0]                   color_s9
);

  localparam logic [1:0] FROM_UPDATE = 2'd0;
  localparam logic [1:0] FROM_FRESH = 2'd1;
  localparam logic [1:0] FROM_STASH = 2'd2;

  localparam int ELAPSED_W = TIME_W - 1;
  localparam int PRODUCT_W = ELAPSED_W + RATE_W;
  localparam int SUM_W = TOKENS_W + 2;
  localparam int BUCKET_W = STREAK_W + BACKOFF_W + TOKENS_W;

  // slot control, stages 6 to 10
  logic [WAYS-1:0]  bank_write_way_s6;
  logic [10:6]      active;
  logic [10:6]      stash_write;
  logic [8:6]       hit;
  logic [8:6]       stash_path;
  logic [1:0]       bank_source [6:8];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active <= '0;
      stash_write <= '0;
      hit <= '0;
      bank_write_way_s6 <= '0;
      bank_write_way <= '0;
    end else begin
      active <= {active[9:6], active_s5};
      stash_write <= {stash_write[9:6], stash_write_s5};
      hit <= {hit[7:6], hit_s5};
      bank_write_way_s6 <= bank_write_s5 ? bank_way_s5 : '0;
      bank_write_way <= {bank_write_way[10:7], bank_write_way_s6};
    end
  end

  always_ff @(posedge clock) begin
    stash_path <= {stash_path[7:6], stash_hit_s5};
    if (bank_moved_s5) begin
      bank_source[6] <= FROM_STASH;
    end else if (bank_fresh_s5) begin
      bank_source[6] <= FROM_FRESH;
    end else begin
      bank_source[6] <= FROM_UPDATE;
    end
    for (int stage = 7; stage <= 8; stage++) begin
      bank_source[stage] <= bank_source[stage - 1];
    end
  end

  // stash state and its writes in flight
  meter_time_t   stash_out_time_s7;
  meter_time_t   stash_out_time_s8;
  meter_time_t   stash_out_time_s9;
  meter_time_t   stash_out_time_s10;
  meter_bucket_t stash_out_bucket_s9;
  meter_bucket_t stash_out_bucket_s10;
  meter_time_t   bank_out_time_s7;
  meter_time_t   bank_out_time_s8;
  meter_time_t   bank_out_time_s9;
  meter_time_t   bank_out_time_s10;
  meter_time_t   bank_out_time_s11;
  meter_bucket_t bank_out_bucket_s9;
  meter_bucket_t bank_out_bucket_s10;
  meter_bucket_t bank_out_bucket_s11;

  assign bank_time = {bank_out_time_s11, bank_out_time_s10, bank_out_time_s9, bank_out_time_s8, bank_out_time_s7};
  assign bank_bucket = {bank_out_bucket_s11, bank_out_bucket_s10, bank_out_bucket_s9};
  meter_time_t   stash_time_held;
  meter_bucket_t stash_bucket_held;
  logic          stash_clock;

  fpe_clock_gate u_stash_gate (
    .clock(clock),
    .enable(stash_write[10] | age_step),
    .test_enable(test_enable),
    .gated_clock(stash_clock)
  );

  always_ff @(posedge stash_clock) begin
    if (stash_write[10]) begin
      stash_time_held <= time_after(stash_out_time_s10, age_step);
      stash_bucket_held <= stash_out_bucket_s10;
    end else if (age_step && stash_time_held.age != 2'd3) begin
      stash_time_held.age <= stash_time_held.age + 2'd1;
    end
  end

  // stage 6: stash after the older writes
  meter_time_t   stash_time_merged;
  meter_bucket_t stash_bucket_merged;

  always_comb begin
    stash_time_merged = stash_time_held;
    stash_bucket_merged = stash_bucket_held;
    if (stash_write[10]) begin
      stash_time_merged = stash_out_time_s10;
      stash_bucket_merged = stash_out_bucket_s10;
    end
    if (stash_write[9]) begin
      stash_time_merged = stash_out_time_s9;
      stash_bucket_merged = stash_out_bucket_s9;
    end
    if (stash_write[8]) begin
      stash_time_merged = stash_out_time_s8;
    end
    if (stash_write[7]) begin
      stash_time_merged = stash_out_time_s7;
    end
  end

  // stage 6: bank channel select and the newer writes to the same place
  meter_time_t   bank_time_selected;
  meter_bucket_t bank_bucket_selected;
  logic [4:1]    newer_bank;
  logic [3:1]    newer_stash;

  always_comb begin
    bank_time_selected = '0;
    bank_bucket_selected = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (bank_way_s5[way]) begin
        bank_time_selected |= bank_time_s5[way];
        bank_bucket_selected |= bank_bucket_s5[way];
      end
    end
  end

  logic [4:1][WAYS-1:0] written_way;

  assign written_way = {bank_write_way[9:7], bank_write_way_s6};

  for (genvar ahead = 1; ahead <= 4; ahead++) begin : g_newer
    logic [WAYS-1:0] same_place;

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign same_place[way] = bank_way_s5[way] && written_way[ahead][way] && same_index_s5[way][ahead];
    end

    assign newer_bank[ahead] = |same_place;
  end

  assign newer_stash = stash_write[8:6];

  logic          stage6_clock;
  meter_time_t   bank_time_s6;
  meter_bucket_t bank_bucket_s6;
  meter_time_t   stash_time_s6;
  meter_bucket_t stash_bucket_s6;
  logic [4:1]    newer_bank_s6;
  logic [3:1]    newer_stash_s6;

  fpe_clock_gate u_stage6_gate (
    .clock(clock),
    .enable(active_s5),
    .test_enable(test_enable),
    .gated_clock(stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    bank_time_s6 <= time_after(bank_time_selected, age_step);
    bank_bucket_s6 <= bank_bucket_selected;
    stash_time_s6 <= time_after(stash_time_merged, age_step);
    stash_bucket_s6 <= stash_bucket_merged;
    newer_bank_s6 <= newer_bank;
    newer_stash_s6 <= newer_stash;
  end

  // stage 7: stored-time loop
  meter_time_t bank_time_now;
  meter_time_t stash_time_now;
  meter_time_t path_time;

  always_comb begin
    if (newer_bank_s6[1]) begin
      bank_time_now = bank_out_time_s7;
    end else if (newer_bank_s6[2]) begin
      bank_time_now = bank_out_time_s8;
    end else begin
      bank_time_now = bank_time_s6;
    end
  end

  always_comb begin
    if (newer_stash_s6[1]) begin
      stash_time_now = stash_out_time_s7;
    end else begin
      stash_time_now = stash_time_s6;
    end
  end

  assign path_time = stash_path[6] ? stash_time_now : bank_time_now;

  logic                 full_bucket;
  logic [TIME_W-1:0]    difference;
  logic                 later;
  meter_time_t          updated_time;
  meter_time_t          fresh_time;
  logic [ELAPSED_W-1:0] elapsed;

  assign full_bucket = path_time.age == 2'd3;
  assign difference = time_s6 - path_time.last;
  assign later = !difference[TIME_W-1] && difference != '0;
  assign elapsed = (later && !full_bucket) ? difference[ELAPSED_W-1:0] : '0;
  assign updated_time.last = (later || full_bucket) ? time_s6 : path_time.last;
  assign updated_time.rate = path_time.rate;
  assign updated_time.age = '0;
  assign fresh_time.last = time_s6;
  assign fresh_time.rate = rate_s6;
  assign fresh_time.age = fresh_age_s6;

  logic stage7_clock;

  fpe_clock_gate u_stage7_gate (
    .clock(clock),
    .enable(active[6]),
    .test_enable(test_enable),
    .gated_clock(stage7_clock)
  );

  logic [ELAPSED_W-1:0] elapsed_s7;
  logic [RATE_W-1:0]    rate_s7;
  logic                 full_s7;
  logic [2:1]           newer_bank_s7;
  logic [2:1]           newer_stash_s7;
  meter_bucket_t        bank_bucket_s7;
  meter_bucket_t        stash_bucket_s7;

  always_ff @(posedge stage7_clock) begin
    case (bank_source[6])
      FROM_FRESH: bank_out_time_s7 <= time_after(fresh_time, age_step);
      FROM_STASH: bank_out_time_s7 <= time_after(stash_time_now, age_step);
      default: bank_out_time_s7 <= updated_time;
    endcase
    stash_out_time_s7 <= stash_path[6] ? updated_time : time_after(bank_time_now, age_step);
    elapsed_s7 <= elapsed;
    rate_s7 <= path_time.rate;
    full_s7 <= full_bucket;
    newer_bank_s7 <= newer_bank_s6[2:1];
    newer_stash_s7 <= newer_stash_s6[2:1];
    if (newer_bank_s6[3]) begin
      bank_bucket_s7 <= bank_out_bucket_s9;
    end else if (newer_bank_s6[4]) begin
      bank_bucket_s7 <= bank_out_bucket_s10;
    end else begin
      bank_bucket_s7 <= bank_bucket_s6;
    end
    stash_bucket_s7 <= newer_stash_s6[3] ? stash_out_bucket_s9 : stash_bucket_s6;
  end

  // stage 8: refill product and thresholds
  logic [PRODUCT_W-1:0] product;
  logic [BURST_W:0]     limit;

  assign product = elapsed_s7 * rate_s7;
  assign limit = BURST_W'(length_s7) + yellow_s7;

  logic stage8_clock;

  fpe_clock_gate u_stage8_gate (
    .clock(clock),
    .enable(active[7]),
    .test_enable(test_enable),
    .gated_clock(stage8_clock)
  );

  logic [PRODUCT_W-1:0] product_s8;
  logic                 full_s8;
  logic                 newer_bank_s8;
  logic                 newer_stash_s8;
  logic [3:0]           pick_s8;
  meter_bucket_t        bank_bucket_s8;
  meter_bucket_t        stash_bucket_s8;
  logic [SUM_W-1:0]     minus_burst_s8;
  logic [SUM_W-1:0]     minus_length_s8;
  logic [SUM_W-1:0]     minus_limit_s8;
  logic                 burst_covers_length_s8;
  logic                 burst_below_limit_s8;
  logic [BURST_W-1:0]   burst_minus_length_s8;

  always_ff @(posedge stage8_clock) begin
    bank_out_time_s8 <= time_after(bank_out_time_s7, age_step);
    stash_out_time_s8 <= time_after(stash_out_time_s7, age_step);
    product_s8 <= product;
    full_s8 <= full_s7;
    newer_bank_s8 <= newer_bank_s7[1];
    newer_stash_s8 <= newer_stash_s7[1];
    pick_s8[0] <= !stash_path[7] && !newer_bank_s7[1];
    pick_s8[1] <= !stash_path[7] && newer_bank_s7[1];
    pick_s8[2] <= stash_path[7] && !newer_stash_s7[1];
    pick_s8[3] <= stash_path[7] && newer_stash_s7[1];
    bank_bucket_s8 <= newer_bank_s7[2] ? bank_out_bucket_s9 : bank_bucket_s7;
    stash_bucket_s8 <= newer_stash_s7[2] ? stash_out_bucket_s9 : stash_bucket_s7;
    minus_burst_s8 <= -SUM_W'({burst_s7, 8'd0});
    minus_length_s8 <= -SUM_W'({length_s7, 8'd0});
    minus_limit_s8 <= -SUM_W'({limit, 8'd0});
    burst_covers_length_s8 <= burst_s7 >= BURST_W'(length_s7);
    burst_below_limit_s8 <= {1'b0, burst_s7} < limit;
    burst_minus_length_s8 <= burst_s7 - BURST_W'(length_s7);
  end

  // stage 9: meter loop
  meter_bucket_t bank_old;
  meter_bucket_t stash_old;
  meter_bucket_t old;

  assign bank_old = newer_bank_s8 ? bank_out_bucket_s9 : bank_bucket_s8;
  assign stash_old = newer_stash_s8 ? stash_out_bucket_s9 : stash_bucket_s8;
  assign old = ({BUCKET_W{pick_s8[0]}} & bank_bucket_s8)
             | ({BUCKET_W{pick_s8[1]}} & bank_out_bucket_s9)
             | ({BUCKET_W{pick_s8[2]}} & stash_bucket_s8)
             | ({BUCKET_W{pick_s8[3]}} & stash_out_bucket_s9);

  logic [PRODUCT_W-1:0] refill;
  logic [TOKENS_W-1:0]  sum;
  logic [SUM_W-1:0]     over_burst;
  logic [SUM_W-1:0]     over_length;
  logic [SUM_W-1:0]     over_limit;

  assign refill = product_s8 >> old.backoff;
  assign sum = old.tokens + TOKENS_W'(refill);
  assign over_burst = carry_save_sum(SUM_W'(old.tokens), SUM_W'(refill), minus_burst_s8);
  assign over_length = carry_save_sum(SUM_W'(old.tokens), SUM_W'(refill), minus_length_s8);
  assign over_limit = carry_save_sum(SUM_W'(old.tokens), SUM_W'(refill), minus_limit_s8);

  // three operands in one carry-propagate add, to keep the loop short
  function automatic logic [SUM_W-1:0] carry_save_sum(input logic [SUM_W-1:0] first, input logic [SUM_W-1:0] second,
                                                      input logic [SUM_W-1:0] third);
    logic [SUM_W-1:0] partial;
    logic [SUM_W-1:0] carry;
    partial = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return partial + carry;
  endfunction

  logic                full;
  logic                conform;
  logic                below_yellow;
  logic [1:0]          color;
  meter_bucket_t       updated_bucket;
  meter_bucket_t       fresh_bucket;

  assign full = full_s8 || !over_burst[SUM_W-1];
  assign conform = full ? burst_covers_length_s8 : !over_length[SUM_W-1];
  assign below_yellow = full ? burst_below_limit_s8 : over_limit[SUM_W-1];

  always_comb begin
    if (conform && full) begin
      updated_bucket.tokens = {burst_minus_length_s8, 8'd0};
    end else if (conform) begin
      updated_bucket.tokens = over_length[TOKENS_W-1:0];
    end else if (full) begin
      updated_bucket.tokens = {burst_s8, 8'd0};
    end else begin
      updated_bucket.tokens = sum;
    end
  end

  always_comb begin
    if (!conform) begin
      updated_bucket.streak = old.streak + 2'd1;
      updated_bucket.backoff = (old.streak == 2'd3 && old.backoff != 3'd7) ? old.backoff + 3'd1 : old.backoff;
    end else begin
      updated_bucket.streak = '0;
      updated_bucket.backoff = (full && old.backoff != 3'd0) ? old.backoff - 3'd1 : old.backoff;
    end
  end

  always_comb begin
    if (!conform) begin
      color = COLOR_RED;
    end else if (below_yellow) begin
      color = COLOR_YELLOW;
    end else begin
      color = COLOR_GREEN;
    end
  end

  assign fresh_bucket.streak = '0;
  assign fresh_bucket.backoff = '0;
  assign fresh_bucket.tokens = {burst_s8, 8'd0};

  logic stage9_clock;

  fpe_clock_gate u_stage9_gate (
    .clock(clock),
    .enable(active[8]),
    .test_enable(test_enable),
    .gated_clock(stage9_clock)
  );

  always_ff @(posedge stage9_clock) begin
    bank_out_time_s9 <= time_after(bank_out_time_s8, age_step);
    stash_out_time_s9 <= time_after(stash_out_time_s8, age_step);
    case (bank_source[8])
      FROM_FRESH: bank_out_bucket_s9 <= fresh_bucket;
      FROM_STASH: bank_out_bucket_s9 <= stash_old;
      default: bank_out_bucket_s9 <= updated_bucket;
    endcase
    stash_out_bucket_s9 <= stash_path[8] ? updated_bucket : bank_old;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hit_s9 <= 1'b0;
      color_s9 <= COLOR_NONE;
    end else begin
      hit_s9 <= hit[8];
      color_s9 <= hit[8] ? color : COLOR_NONE;
    end
  end

  // stages 10 and 11: write-back and the write landing at the read edge
  logic stage10_clock;
  logic stage11_clock;

  fpe_clock_gate u_stage10_gate (
    .clock(clock),
    .enable(active[9]),
    .test_enable(test_enable),
    .gated_clock(stage10_clock)
  );

  fpe_clock_gate u_stage11_gate (
    .clock(clock),
    .enable(active[10]),
    .test_enable(test_enable),
    .gated_clock(stage11_clock)
  );

  always_ff @(posedge stage10_clock) begin
    bank_out_time_s10 <= time_after(bank_out_time_s9, age_step);
    bank_out_bucket_s10 <= bank_out_bucket_s9;
    stash_out_time_s10 <= time_after(stash_out_time_s9, age_step);
    stash_out_bucket_s10 <= stash_out_bucket_s9;
  end

  always_ff @(posedge stage11_clock) begin
    bank_out_time_s11 <= time_after(bank_out_time_s10, age_step);
    bank_out_bucket_s11 <= bank_out_bucket_s10;
  end

  // checks
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert ((bank_way_s5 & (bank_way_s5 - 1'b1)) == '0)
        else $error("bank channel on more than one way");
      assert (!bank_write_s5 || (bank_way_s5 != '0 && (bank_way_s5 & (bank_way_s5 - 1'b1)) == '0))
        else $error("bank write without exactly one way");
      assert (!(stash_hit_s5 && bank_write_s5 && !bank_fresh_s5 && !bank_moved_s5))
        else $error("lookup hit in a bank and in the stash");
    end
  end

endmodule
