module fpe_shard
  import fpe_pkg::*;
#(
  parameter int POLICY_CLASSES = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SHARD_SCAN_CHAINS-1:0] scan_in,
  output logic [SHARD_SCAN_CHAINS-1:0] scan_out,
  input  logic [2:0]                   shard_id,

  input  logic                         req_valid,
  input  logic [REQ_W-1:0]             req_data,

  output logic                         vrd_valid,
  output logic [1:0]                   vrd_lane,
  output logic [VERDICT_W-1:0]         vrd_verdict,

  output logic                         rep_valid,
  output logic [63:0]                  rep_data,
  input  logic                         rep_ready,

  output logic                         rec_valid,
  output logic [63:0]                  rec_data,
  input  logic                         rec_ready,

  input  logic                         age_step,
  input  logic                         host_down,
  output logic                         init_done
);

  logic clock;
  logic reset_n;

  assign clock = core_clk;
  assign reset_n = core_rst_n;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  logic unused_test_inputs;
  assign unused_test_inputs = ^{scan_in, test_mode};

  // SRAM clear after reset
  logic               clearing;
  logic [INDEX_W-1:0] clear_index;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == INDEX_W'(CLEAR_CYCLES - 1)) begin
        clearing <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // stage 3: shard input register
  logic             request_valid_s3;
  logic [REQ_W-1:0] request_s3;
  logic             input_clock;

  fpe_clock_gate u_input_gate (
    .clock(clock),
    .enable(req_valid),
    .test_enable(scan_en),
    .gated_clock(input_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid_s3 <= 1'b0;
    end else begin
      request_valid_s3 <= req_valid;
    end
  end

  always_ff @(posedge input_clock) begin
    request_s3 <= req_data;
  end

  logic                          lookup_s3;
  logic                          config_s3;
  logic                          slot_free_s3;
  logic                          step_s3;
  logic                          active_s3;
  logic [WAYS-1:0][INDEX_W-1:0]  request_index_s3;
  logic [SKETCH_ROWS-1:0][SKETCH_INDEX_W-1:0] sketch_index_s3;
  logic [WAYS-1:0][INDEX_W-1:0]  index_s3;

  logic [TAG_W-1:0]              step_tag;
  logic [WAYS-1:0][INDEX_W-1:0]  step_index;
  logic [TIME_W-1:0]             step_time;
  logic [AGE_W-1:0]              step_age;
  logic [RATE_W-1:0]             step_rate;
  logic [BURST_W-1:0]            step_burst;

  assign lookup_s3 = request_valid_s3 && !request_s3[REQ_CONFIG_BIT];
  assign config_s3 = request_valid_s3 && request_s3[REQ_CONFIG_BIT];
  assign slot_free_s3 = !request_valid_s3 && !clearing;
  assign active_s3 = lookup_s3 || step_s3;
  assign request_index_s3 = request_s3[REQ_INDEX_LSB +: WAYS * INDEX_W];
  assign sketch_index_s3 = request_s3[REQ_SK0_LSB +: SKETCH_ROWS * SKETCH_INDEX_W];
  assign index_s3 = lookup_s3 ? request_index_s3 : step_index;

  // slot pipeline
  logic [10:4] lookup;
  logic [9:4]  config_slot;
  logic [5:4]  step;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lookup <= '0;
      config_slot <= '0;
      step <= '0;
    end else begin
      lookup <= {lookup[9:4], lookup_s3};
      config_slot <= {config_slot[8:4], config_s3};
      step <= {step[4], step_s3};
    end
  end

  logic        slot_s3;
  logic [9:4]  slot;
  logic [10:6] tag_write_any;

  assign slot_s3 = request_valid_s3 || step_s3;
  assign slot = lookup[9:4] | config_slot | {4'd0, step};

  logic [11:4] stage_clock;

  for (genvar stage = 4; stage <= 11; stage++) begin : g_stage_gate
    logic enable;

    if (stage == 4) begin : g_first
      assign enable = slot_s3;
    end else if (stage <= 6) begin : g_early
      assign enable = slot[stage - 1];
    end else if (stage <= 10) begin : g_late
      assign enable = slot[stage - 1] | tag_write_any[stage - 1];
    end else begin : g_landed
      assign enable = tag_write_any[stage - 1];
    end

    fpe_clock_gate u_gate (
      .clock(clock),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clock(stage_clock[stage])
    );
  end

  // stage 4: slot register
  logic [1:0]          lane_s4;
  logic                refused_s4;
  logic [TAG_W-1:0]    tag_s4;
  logic [TIME_W-1:0]   time_s4;
  logic [LEN_W-1:0]    length_s4;

  always_ff @(posedge stage_clock[4]) begin
    lane_s4 <= request_s3[REQ_LANE_LSB +: 2];
    refused_s4 <= request_s3[REQ_REFUSED_BIT];
    length_s4 <= request_s3[REQ_LEN_LSB +: LEN_W];
    if (step_s3) begin
      tag_s4 <= step_tag;
      time_s4 <= step_time;
    end else begin
      tag_s4 <= request_s3[REQ_TAG_LSB +: TAG_W];
      time_s4 <= request_s3[REQ_TIME_LSB +: TIME_W];
    end
  end

  // policy table and configuration
  logic [CLASS_W-1:0]  policy_class_s3;
  logic                policy_write_s3;
  logic [POLICY_W-1:0] policy_write_entry_s3;
  logic [POLICY_W-1:0] policy_entry_s4;

  fpe_policy #(
    .POLICY_CLASSES(POLICY_CLASSES)
  ) u_policy (
    .clock(clock),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .class_s3(policy_class_s3),
    .write_s3(policy_write_s3),
    .write_entry_s3(policy_write_entry_s3),
    .entry_s4(policy_entry_s4)
  );

  logic                      request_dropped;
  logic                      record_valid;
  logic                      record_evict;
  logic [1:0]                record_way;
  logic [INDEX_W-1:0]        record_index;
  logic [TAG_W-1:0]          record_tag;
  logic                      record_ready;
  logic [THRESHOLD_W-1:0]    threshold;
  logic [EPOCH_CYCLES_W-1:0] epoch_cycles;
  logic                      epoch_restart;
  logic [VERDICT_W-1:0]      verdict_s10;

  // host_down arrives late on a spine transit, so it is registered before it
  // gates the record handshake and the counter enables
  logic host_down_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      host_down_q <= 1'b0;
    end else begin
      host_down_q <= host_down;
    end
  end

  fpe_shard_cfg #(
    .POLICY_CLASSES(POLICY_CLASSES)
  ) u_cfg (
    .clock(clock),
    .reset_n(reset_n),
    .shard_id(shard_id),
    .host_down(host_down_q),
    .request_valid_s3(request_valid_s3),
    .request_s3(request_s3),
    .policy_class_s3(policy_class_s3),
    .policy_write_s3(policy_write_s3),
    .policy_write_entry_s3(policy_write_entry_s3),
    .policy_entry_s4(policy_entry_s4),
    .lookup_s10(lookup[10]),
    .verdict_s10(verdict_s10),
    .record_valid(record_valid),
    .record_evict(record_evict),
    .record_way(record_way),
    .record_index(record_index),
    .record_tag(record_tag),
    .record_ready(record_ready),
    .request_dropped(request_dropped),
    .threshold(threshold),
    .epoch_cycles(epoch_cycles),
    .epoch_restart(epoch_restart),
    .rep_valid(rep_valid),
    .rep_data(rep_data),
    .rep_ready(rep_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready)
  );

  // stage 5: policy fields, or the requested rate and burst of an insertion step, which the engine holds
  // until the step is decided
  logic [1:0]          lane_s5;
  logic                refused_s5;
  logic [TAG_W-1:0]    tag_s5;
  logic [TIME_W-1:0]   time_s5;
  logic [LEN_W-1:0]    length_s5;
  logic [RATE_W-1:0]   rate_s5;
  logic [BURST_W-1:0]  burst_s5;
  logic [BURST_W-1:0]  yellow_s5;
  logic [1:0]          exceed_action_s5;
  logic [1:0]          miss_action_s5;
  logic                insert_enable_s5;

  always_ff @(posedge stage_clock[5]) begin
    lane_s5 <= lane_s4;
    refused_s5 <= refused_s4;
    tag_s5 <= tag_s4;
    time_s5 <= time_s4;
    length_s5 <= length_s4;
    yellow_s5 <= policy_entry_s4[POLICY_YELLOW_LSB +: BURST_W];
    exceed_action_s5 <= policy_entry_s4[POLICY_EXCEED_LSB +: 2];
    miss_action_s5 <= policy_entry_s4[POLICY_MISS_LSB +: 2];
    insert_enable_s5 <= policy_entry_s4[POLICY_INSERT_BIT];
    if (step[4]) begin
      rate_s5 <= step_rate;
      burst_s5 <= step_burst;
    end else begin
      rate_s5 <= policy_entry_s4[POLICY_RATE_LSB +: RATE_W];
      burst_s5 <= policy_entry_s4[POLICY_BURST_LSB +: BURST_W];
    end
  end

  // way banks
  logic [11:6][WAYS-1:0]        tag_write_way;
  logic [11:6][TAG_W-1:0]       tag_written;
  logic [11:7][WAYS-1:0]        bank_write_way;
  meter_time_t [11:7]           bank_time;
  meter_bucket_t [11:9]         bank_bucket;

  logic [WAYS-1:0]              bank_hit_s5;
  logic [WAYS-1:0]              bank_empty_s5;
  logic [WAYS-1:0][TAG_W-1:0]   resident_tag_s5;
  logic [WAYS-1:0][INDEX_W-1:0] index_s5;
  logic [WAYS-1:0][INDEX_W-1:0] index_s10;
  logic [WAYS-1:0][4:1]         same_index_s5;
  meter_time_t [WAYS-1:0]       bank_time_s5;
  meter_bucket_t [WAYS-1:0]     bank_bucket_s5;

  for (genvar way = 0; way < WAYS; way++) begin : g_bank
    logic [11:6] way_tag_write;
    logic [11:7] way_state_write;

    for (genvar stage = 6; stage <= 11; stage++) begin : g_tag_write
      assign way_tag_write[stage] = tag_write_way[stage][way];
    end

    for (genvar stage = 7; stage <= 11; stage++) begin : g_state_write
      assign way_state_write[stage] = bank_write_way[stage][way];
    end

    fpe_way_bank u_bank (
      .clock(clock),
      .test_enable(scan_en),
      .age_step(age_step),
      .clear(clearing),
      .clear_index(clear_index),
      .read_s3(active_s3),
      .index_s3(index_s3[way]),
      .tag_s4(tag_s4),
      .tag_s5(tag_s5),
      .tag_write(way_tag_write),
      .tag_value(tag_written),
      .state_write(way_state_write),
      .time_value(bank_time),
      .bucket_value(bank_bucket),
      .hit_s5(bank_hit_s5[way]),
      .empty_s5(bank_empty_s5[way]),
      .resident_tag_s5(resident_tag_s5[way]),
      .index_s5(index_s5[way]),
      .index_s10(index_s10[way]),
      .same_index_s5(same_index_s5[way]),
      .time_s5(bank_time_s5[way]),
      .bucket_s5(bank_bucket_s5[way])
    );
  end

  // insertion engine and stash
  logic                          request_push;
  logic [TAG_W-1:0]              tag_s6;
  logic [TAG_W-1:0]              tag_s7;
  logic [TAG_W-1:0]              tag_s8;
  logic [TAG_W-1:0]              tag_s9;
  logic [TAG_W-1:0]              tag_s10;
  logic [TAG_W-1:0]              tag_s11;
  logic [TIME_W-1:0]             time_s10;
  logic [RATE_W-1:0]             rate_s10;
  logic [BURST_W-1:0]            burst_s10;
  logic                          insert_enable_s10;
  logic                          heavy_s10;
  logic                          stash_hit_s5;
  logic                          step_s5;
  logic [WAYS-1:0]               step_way_s5;
  logic                          step_fresh_s5;
  logic                          step_stash_load_s5;

  assign request_push = lookup[10] && heavy_s10 && insert_enable_s10;

  // the way 0 index is the base index, from which the engine derives the others
  logic unused_indices;
  assign unused_indices = ^index_s10[WAYS-1:1];

  fpe_insert u_insert (
    .clock(clock),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .age_step(age_step),
    .request_valid(request_push),
    .request_tag(tag_s10),
    .request_base(index_s10[0]),
    .request_time(time_s10),
    .request_rate(rate_s10),
    .request_burst(burst_s10),
    .request_dropped(request_dropped),
    .slot_free_s3(slot_free_s3),
    .step_s3(step_s3),
    .step_tag(step_tag),
    .step_index(step_index),
    .step_time(step_time),
    .step_age(step_age),
    .step_rate(step_rate),
    .step_burst(step_burst),
    .tag_s5(tag_s5),
    .hit_s5(bank_hit_s5),
    .empty_s5(bank_empty_s5),
    .resident_tag_s5(resident_tag_s5),
    .index_s5(index_s5),
    .stash_hit_s5(stash_hit_s5),
    .step_s5(step_s5),
    .step_way_s5(step_way_s5),
    .step_fresh_s5(step_fresh_s5),
    .step_stash_load_s5(step_stash_load_s5),
    .record_valid(record_valid),
    .record_evict(record_evict),
    .record_way(record_way),
    .record_index(record_index),
    .record_tag(record_tag),
    .record_ready(record_ready)
  );

  // stage 6: hit, and the writes of the slot
  logic            lookup_hit_bank_s5;
  logic            lookup_hit_stash_s5;
  logic            hit_s5;
  logic [WAYS-1:0] bank_way_s5;
  logic            bank_write_s5;
  logic            stash_write_s5;

  assign lookup_hit_bank_s5 = lookup[5] && |bank_hit_s5;
  assign lookup_hit_stash_s5 = lookup[5] && stash_hit_s5;
  assign hit_s5 = lookup_hit_bank_s5 || lookup_hit_stash_s5;
  assign bank_way_s5 = lookup[5] ? bank_hit_s5 : step_way_s5;
  assign bank_write_s5 = lookup_hit_bank_s5 || (step_s5 && |step_way_s5);
  assign stash_write_s5 = lookup_hit_stash_s5 || step_stash_load_s5;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tag_write_way[6] <= '0;
      for (int stage = 7; stage <= 11; stage++) begin
        tag_write_way[stage] <= '0;
      end
    end else begin
      tag_write_way[6] <= step_s5 ? step_way_s5 : '0;
      for (int stage = 7; stage <= 11; stage++) begin
        tag_write_way[stage] <= tag_write_way[stage - 1];
      end
    end
  end

  for (genvar stage = 6; stage <= 10; stage++) begin : g_tag_write_any
    assign tag_write_any[stage] = |tag_write_way[stage];
  end

  // slot fields, stages 6 to 11
  logic [1:0]          lane_s6;
  logic                refused_s6;
  logic                hit_s6;
  logic [TIME_W-1:0]   time_s6;
  logic [LEN_W-1:0]    length_s6;
  logic [RATE_W-1:0]   rate_s6;
  logic [BURST_W-1:0]  burst_s6;
  logic [BURST_W-1:0]  yellow_s6;
  logic [1:0]          exceed_action_s6;
  logic [1:0]          miss_action_s6;
  logic                insert_enable_s6;

  always_ff @(posedge stage_clock[6]) begin
    lane_s6 <= lane_s5;
    refused_s6 <= refused_s5;
    hit_s6 <= hit_s5;
    tag_s6 <= tag_s5;
    time_s6 <= time_s5;
    length_s6 <= length_s5;
    rate_s6 <= rate_s5;
    burst_s6 <= burst_s5;
    yellow_s6 <= yellow_s5;
    exceed_action_s6 <= exceed_action_s5;
    miss_action_s6 <= miss_action_s5;
    insert_enable_s6 <= insert_enable_s5;
  end

  logic [1:0]          lane_s7;
  logic                refused_s7;
  logic [TIME_W-1:0]   time_s7;
  logic [LEN_W-1:0]    length_s7;
  logic [RATE_W-1:0]   rate_s7;
  logic [BURST_W-1:0]  burst_s7;
  logic [BURST_W-1:0]  yellow_s7;
  logic [1:0]          exceed_action_s7;
  logic [1:0]          miss_action_s7;
  logic                insert_enable_s7;

  always_ff @(posedge stage_clock[7]) begin
    lane_s7 <= lane_s6;
    refused_s7 <= refused_s6;
    tag_s7 <= tag_s6;
    time_s7 <= time_s6;
    length_s7 <= length_s6;
    rate_s7 <= rate_s6;
    burst_s7 <= burst_s6;
    yellow_s7 <= yellow_s6;
    exceed_action_s7 <= exceed_action_s6;
    miss_action_s7 <= miss_action_s6;
    insert_enable_s7 <= insert_enable_s6;
  end

  logic [1:0]          lane_s8;
  logic                refused_s8;
  logic [TIME_W-1:0]   time_s8;
  logic [RATE_W-1:0]   rate_s8;
  logic [BURST_W-1:0]  burst_s8;
  logic [1:0]          exceed_action_s8;
  logic [1:0]          miss_action_s8;
  logic                insert_enable_s8;

  always_ff @(posedge stage_clock[8]) begin
    lane_s8 <= lane_s7;
    refused_s8 <= refused_s7;
    tag_s8 <= tag_s7;
    time_s8 <= time_s7;
    rate_s8 <= rate_s7;
    burst_s8 <= burst_s7;
    exceed_action_s8 <= exceed_action_s7;
    miss_action_s8 <= miss_action_s7;
    insert_enable_s8 <= insert_enable_s7;
  end

  logic [1:0]          lane_s9;
  logic                refused_s9;
  logic [TIME_W-1:0]   time_s9;
  logic [RATE_W-1:0]   rate_s9;
  logic [BURST_W-1:0]  burst_s9;
  logic [1:0]          exceed_action_s9;
  logic [1:0]          miss_action_s9;
  logic                insert_enable_s9;

  always_ff @(posedge stage_clock[9]) begin
    lane_s9 <= lane_s8;
    refused_s9 <= refused_s8;
    tag_s9 <= tag_s8;
    time_s9 <= time_s8;
    rate_s9 <= rate_s8;
    burst_s9 <= burst_s8;
    exceed_action_s9 <= exceed_action_s8;
    miss_action_s9 <= miss_action_s8;
    insert_enable_s9 <= insert_enable_s8;
  end

  always_ff @(posedge stage_clock[10]) begin
    tag_s10 <= tag_s9;
    time_s10 <= time_s9;
    rate_s10 <= rate_s9;
    burst_s10 <= burst_s9;
    insert_enable_s10 <= insert_enable_s9;
  end

  always_ff @(posedge stage_clock[11]) begin
    tag_s11 <= tag_s10;
  end

  assign tag_written = {tag_s11, tag_s10, tag_s9, tag_s8, tag_s7, tag_s6};

  // meter
  logic       meter_hit_s9;
  logic [1:0] color_s9;

  fpe_meter u_meter (
    .clock(clock),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .age_step(age_step),
    .active_s5(lookup[5] || step_s5),
    .hit_s5(hit_s5),
    .stash_hit_s5(lookup_hit_stash_s5),
    .bank_way_s5(bank_way_s5),
    .bank_write_s5(bank_write_s5),
    .bank_fresh_s5(step_s5 && step_fresh_s5),
    .bank_moved_s5(step_s5 && !step_fresh_s5),
    .stash_write_s5(stash_write_s5),
    .same_index_s5(same_index_s5),
    .bank_time_s5(bank_time_s5),
    .bank_bucket_s5(bank_bucket_s5),
    .time_s6(time_s6),
    .rate_s6(rate_s6),
    .fresh_age_s6(step_age),
    .length_s7(length_s7),
    .burst_s7(burst_s7),
    .yellow_s7(yellow_s7),
    .burst_s8(burst_s8),
    .bank_write_way(bank_write_way),
    .bank_time(bank_time),
    .bank_bucket(bank_bucket),
    .hit_s9(meter_hit_s9),
    .color_s9(color_s9)
  );

  // sketch
  logic increment_s6;

  assign increment_s6 = lookup[6] && !hit_s6;

  fpe_sketch u_sketch (
    .clock(clock),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .clear_active(clearing),
    .clear_index(clear_index[SKETCH_WORD_INDEX_W-1:0]),
    .lookup_s3(lookup_s3),
    .index_s3(sketch_index_s3),
    .increment_s6(increment_s6),
    .threshold(threshold),
    .epoch_cycles(epoch_cycles),
    .epoch_restart(epoch_restart),
    .heavy_s10(heavy_s10)
  );

  // stage 10: verdict
  logic       pass_s9;
  logic       mark_s9;
  logic       drop_s9;
  logic [1:0] action_s9;

  assign action_s9 = meter_hit_s9 ? exceed_action_s9 : miss_action_s9;

  always_comb begin
    pass_s9 = 1'b0;
    mark_s9 = 1'b0;
    drop_s9 = 1'b0;
    if (meter_hit_s9 && color_s9 != COLOR_RED) begin
      pass_s9 = 1'b1;
      mark_s9 = color_s9 == COLOR_YELLOW;
    end else if (meter_hit_s9) begin
      pass_s9 = action_s9 == 2'd1 || action_s9 == 2'd2;
      mark_s9 = action_s9 == 2'd1;
      drop_s9 = action_s9 == 2'd0 || action_s9 == 2'd3;
    end else begin
      pass_s9 = !action_s9[1];
      mark_s9 = action_s9 == 2'd1;
      drop_s9 = action_s9[1];
    end
  end

  logic                 valid_s10;
  logic [VERDICT_W-1:0] verdict_base_s10;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_s10 <= 1'b0;
    end else begin
      valid_s10 <= lookup[9] || config_slot[9];
    end
  end

  always_ff @(posedge stage_clock[10]) begin
    vrd_lane <= lane_s9;
    verdict_base_s10 <= '0;
    verdict_base_s10[V_SHARD_LSB +: 3] <= shard_id;
    verdict_base_s10[V_COLOR_LSB +: 2] <= COLOR_NONE;
    if (config_slot[9]) begin
      verdict_base_s10[V_CONFIG] <= 1'b1;
      verdict_base_s10[V_REFUSED] <= refused_s9;
    end else begin
      verdict_base_s10[V_PASS] <= pass_s9;
      verdict_base_s10[V_MARK] <= mark_s9;
      verdict_base_s10[V_DROP] <= drop_s9;
      verdict_base_s10[V_COLOR_LSB +: 2] <= color_s9;
      verdict_base_s10[V_HIT] <= meter_hit_s9;
    end
  end

  always_comb begin
    verdict_s10 = verdict_base_s10;
    verdict_s10[V_HEAVY] = heavy_s10;
  end

  assign vrd_valid = valid_s10;
  assign vrd_verdict = verdict_s10;

  // checks
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(lookup[5] && |bank_hit_s5 && stash_hit_s5))
        else $error("flow resident in a bank and in the stash");
      assert (!lookup[5] || (bank_hit_s5 & (bank_hit_s5 - 1'b1)) == '0)
        else $error("flow resident in two ways");
      assert (!(req_valid && clearing))
        else $error("request during the SRAM clear");
    end
  end

endmodule
