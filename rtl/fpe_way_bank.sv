module fpe_way_bank
  import fpe_pkg::*;
(
  input  logic                       clock,
  input  logic                       test_enable,
  input  logic                       age_step,

  input  logic                       clear,
  input  logic [INDEX_W-1:0]         clear_index,

  input  logic                       read_s3,
  input  logic [INDEX_W-1:0]         index_s3,
  input  logic [TAG_W-1:0]           tag_s4,
  input  logic [TAG_W-1:0]           tag_s5,

  input  logic [11:6]                tag_write,
  input  logic [11:6][TAG_W-1:0]     tag_value,
  input  logic [11:7]                state_write,
  input  meter_time_t [11:7]         time_value,
  input  meter_bucket_t [11:9]       bucket_value,

  output logic                       hit_s5,
  output logic                       empty_s5,
  output logic [TAG_W-1:0]           resident_tag_s5,
  output logic [INDEX_W-1:0]         index_s5,
  output logic [INDEX_W-1:0]         index_s10,
  output logic [4:1]                 same_index_s5,
  output meter_time_t                time_s5,
  output meter_bucket_t              bucket_s5
);

  localparam int ENTRIES = 1 << INDEX_W;
  localparam int GROUP_BITS = 4;
  localparam int GROUP_ENTRIES = 1 << GROUP_BITS;
  localparam int AGE_GROUPS = ENTRIES / GROUP_ENTRIES;
  localparam int TAG_WORD_W = TAG_W + 1;

  // index of the slot from the read to the write-back
  logic [INDEX_W-1:0] index_pipe [4:10];

  always_ff @(posedge clock) begin
    index_pipe[4] <= index_s3;
    for (int stage = 5; stage <= 10; stage++) begin
      index_pipe[stage] <= index_pipe[stage - 1];
    end
  end

  assign index_s5 = index_pipe[5];
  assign index_s10 = index_pipe[10];

  // clear and written age, registered here to keep their fanout inside the bank
  logic               clear_local;
  logic [INDEX_W-1:0] clear_index_local;
  logic [AGE_W-1:0]   write_age;

  always_ff @(posedge clock) begin
    clear_local <= clear;
    clear_index_local <= clear_index;
    write_age <= age_after(time_value[9].age, age_step);
  end

  // macros
  logic [63:0]        tag_read_data;
  logic [63:0]        meter_read_data;
  logic               tag_ram_write;
  logic [INDEX_W-1:0] tag_ram_index;
  logic [63:0]        tag_ram_data;
  meter_time_t        write_time;
  meter_bucket_t      write_bucket;
  logic [METER_WORD_W-1:0] meter_write_word;

  assign tag_ram_write = clear_local | tag_write[10];
  assign tag_ram_index = clear_local ? clear_index_local : index_pipe[10];
  assign tag_ram_data = clear_local ? 64'd0 : 64'({1'b1, tag_value[10]});
  assign write_time = time_value[10];
  assign write_bucket = bucket_value[10];
  assign meter_write_word = {write_bucket.streak, write_bucket.backoff, write_time.last, write_time.rate,
                             write_bucket.tokens};

  fpe_ram_128x64 u_tag_ram (
    .clock(clock),
    .read_enable(read_s3),
    .read_address(index_s3),
    .read_data(tag_read_data),
    .write_enable(tag_ram_write),
    .write_address(tag_ram_index),
    .write_data(tag_ram_data)
  );

  fpe_ram_128x64 u_meter_ram (
    .clock(clock),
    .read_enable(read_s3),
    .read_address(index_s3),
    .read_data(meter_read_data),
    .write_enable(state_write[10]),
    .write_address(index_pipe[10]),
    .write_data(64'(meter_write_word))
  );

  // entry ages, clock gated in groups
  logic [AGE_W-1:0] age [ENTRIES];

  for (genvar group = 0; group < AGE_GROUPS; group++) begin : g_age_group
    logic group_write;
    logic group_clock;

    assign group_write = state_write[10] && index_pipe[10][INDEX_W-1:GROUP_BITS] == (INDEX_W - GROUP_BITS)'(group);

    fpe_clock_gate u_gate (
      .clock(clock),
      .enable(age_step | group_write),
      .test_enable(test_enable),
      .gated_clock(group_clock)
    );

    for (genvar entry = 0; entry < GROUP_ENTRIES; entry++) begin : g_entry
      logic [AGE_W-1:0] entry_age;

      always_ff @(posedge group_clock) begin
        if (group_write && index_pipe[10][GROUP_BITS-1:0] == GROUP_BITS'(entry)) begin
          entry_age <= age_after(write_age, age_step);
        end else if (age_step && entry_age != 2'd3) begin
          entry_age <= entry_age + 2'd1;
        end
      end

      assign age[group * GROUP_ENTRIES + entry] = entry_age;
    end
  end

  // stage 4: index compares with the seven slots ahead
  logic [7:1]       same_s4;
  logic [AGE_W-1:0] age_s4;

  always_ff @(posedge clock) begin
    for (int ahead = 1; ahead <= 7; ahead++) begin
      same_s4[ahead] <= index_s3 == index_pipe[3 + ahead];
    end
    age_s4 <= age_after(age[index_s3], age_step);
  end

  // stage 5: merge the older writes, newest last
  // the write of the slot seven ahead lands on the read edge, where the macro word is unknown, so it is
  // taken from the copy kept a cycle after the write-back
  logic [TAG_WORD_W-1:0] tag_merged;
  meter_time_t           time_merged;
  meter_bucket_t         bucket_merged;

  always_comb begin
    tag_merged = tag_read_data[TAG_WORD_W-1:0];
    for (int ahead = 7; ahead >= 2; ahead--) begin
      if (tag_write[4 + ahead] && same_s4[ahead]) begin
        tag_merged = {1'b1, tag_value[4 + ahead]};
      end
    end
  end

  always_comb begin
    {bucket_merged.streak, bucket_merged.backoff, time_merged.last, time_merged.rate, bucket_merged.tokens} =
      meter_read_data[METER_WORD_W-1:0];
    time_merged.age = age_s4;
    for (int ahead = 7; ahead >= 3; ahead--) begin
      if (state_write[4 + ahead] && same_s4[ahead]) begin
        time_merged = time_value[4 + ahead];
      end
    end
    for (int ahead = 7; ahead >= 5; ahead--) begin
      if (state_write[4 + ahead] && same_s4[ahead]) begin
        bucket_merged = bucket_value[4 + ahead];
      end
    end
  end

  logic [TAG_WORD_W-1:0] tag_word_s5;
  logic                  stored_hit_s5;

  always_ff @(posedge clock) begin
    tag_word_s5 <= tag_merged;
    stored_hit_s5 <= tag_merged[TAG_W] && tag_merged[TAG_W-1:0] == tag_s4;
    time_s5 <= time_after(time_merged, age_step);
    bucket_s5 <= bucket_merged;
    same_index_s5 <= same_s4[4:1];
  end

  // stage 6: the tag written by the slot ahead, if any, replaces the stored compare
  logic newest_written;

  assign newest_written = tag_write[6] && same_index_s5[1];
  assign resident_tag_s5 = newest_written ? tag_value[6] : tag_word_s5[TAG_W-1:0];
  assign empty_s5 = !newest_written && !tag_word_s5[TAG_W];
  assign hit_s5 = newest_written ? tag_value[6] == tag_s5 : stored_hit_s5;

  // upper word bits are written as zero, and the age goes through its local copy
  logic unused_bits;
  assign unused_bits = ^{tag_read_data[63:TAG_WORD_W], meter_read_data[63:METER_WORD_W], write_time.age};

endmodule
