module fpe_sketch
  import fpe_pkg::*;
(
  input  logic                                          clock,
  input  logic                                          reset_n,
  input  logic                                          test_enable,

  input  logic                                          clear_active,
  input  logic [SKETCH_WORD_INDEX_W-1:0]                clear_index,

  input  logic                                          lookup_s3,
  input  logic [SKETCH_ROWS-1:0][SKETCH_INDEX_W-1:0]    index_s3,
  input  logic                                          increment_s6,

  input  logic [THRESHOLD_W-1:0]                        threshold,
  input  logic [EPOCH_CYCLES_W-1:0]                     epoch_cycles,
  input  logic                                          epoch_restart,

  output logic                                          heavy_s10
);

  localparam int WORDS = 1 << SKETCH_WORD_INDEX_W;
  localparam int LANES_PER_WORD = 64 / SKETCH_COUNTER_W;
  localparam int GROUP_BITS = 3;
  localparam int GROUP_WORDS = 1 << GROUP_BITS;
  localparam int AGE_GROUPS = WORDS / GROUP_WORDS;
  localparam logic [SKETCH_AGE_W-1:0] AGE_MAX = '1;

  typedef logic [SKETCH_COUNTER_W-1:0] counter_t;
  typedef logic [LANES_PER_WORD-1:0][SKETCH_COUNTER_W-1:0] word_t;

  // counters of a word shifted right by its age, zero at the largest age
  function automatic word_t aged(input word_t word, input logic [SKETCH_AGE_W-1:0] age);
    word_t result;
    for (int lane = 0; lane < LANES_PER_WORD; lane++) begin
      result[lane] = (age == AGE_MAX) ? '0 : word[lane] >> age;
    end
    return result;
  endfunction

  function automatic word_t halved(input word_t word);
    word_t result;
    for (int lane = 0; lane < LANES_PER_WORD; lane++) begin
      result[lane] = word[lane] >> 1;
    end
    return result;
  endfunction

  // epoch timer, held through the clear and restarted by a new period
  logic [EPOCH_CYCLES_W-1:0] period_less_one;
  logic [EPOCH_CYCLES_W-1:0] remaining;
  logic                      epoch_tick;
  logic                      epoch;

  assign period_less_one = (epoch_cycles < EPOCH_CYCLES_W'(EPOCH_CYCLES_MIN)) ? EPOCH_CYCLES_W'(EPOCH_CYCLES_MIN - 1) : epoch_cycles - 1'b1;

  always_ff @(posedge clock) begin
    if (!reset_n || clear_active || epoch_restart) begin
      remaining <= period_less_one;
      epoch_tick <= 1'b0;
    end else if (remaining == '0) begin
      remaining <= period_less_one;
      epoch_tick <= 1'b1;
    end else begin
      remaining <= remaining - 1'b1;
      epoch_tick <= 1'b0;
    end
  end

  // Words in flight carry the parity of the epoch they were read in. No word is in flight across
  // two ticks, because a tick comes at most every 16 cycles.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      epoch <= 1'b0;
    end else if (epoch_tick) begin
      epoch <= !epoch;
    end
  end

  // slot control
  logic [10:7] increment;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      increment <= '0;
    end else begin
      increment <= {increment[9:7], increment_s6};
    end
  end

  // threshold compare before the increment: counter + 1 >= threshold
  logic             threshold_enabled;
  counter_t         threshold_less_one;
  logic [SKETCH_ROWS-1:0] row_heavy;

  assign threshold_enabled = threshold != '0;
  assign threshold_less_one = threshold - 1'b1;

  for (genvar row = 0; row < SKETCH_ROWS; row++) begin : g_row
    logic [SKETCH_INDEX_W-1:0] index_pipe [4:10];

    always_ff @(posedge clock) begin
      index_pipe[4] <= index_s3[row];
      for (int stage = 5; stage <= 10; stage++) begin
        index_pipe[stage] <= index_pipe[stage - 1];
      end
    end

    logic [SKETCH_WORD_INDEX_W-1:0] word_index [4:10];

    for (genvar stage = 4; stage <= 10; stage++) begin : g_word_index
      assign word_index[stage] = index_pipe[stage][SKETCH_INDEX_W-1:2];
    end

    // write-back register and the write that has just landed
    word_t write_word;
    logic  write_epoch;
    word_t history_word;
    logic  history_epoch;

    always_ff @(posedge clock) begin
      history_word <= write_word;
      history_epoch <= write_epoch;
    end

    // macro
    logic [63:0] read_data;
    logic        ram_write;
    logic [SKETCH_WORD_INDEX_W-1:0] ram_write_index;
    logic [63:0] ram_write_data;

    assign ram_write = clear_active | increment[10];
    assign ram_write_index = clear_active ? clear_index : word_index[10];
    assign ram_write_data = clear_active ? 64'd0 : write_word;

    // Only a miss changes a counter, so the word is read at stage 7, once the miss is known.
    fpe_ram_64x64 u_ram (
      .clock(clock),
      .read_enable(increment[7]),
      .read_address(word_index[7]),
      .read_data(read_data),
      .write_enable(ram_write),
      .write_address(ram_write_index),
      .write_data(ram_write_data)
    );

    // epoch age of each word, clock gated in groups
    logic [SKETCH_AGE_W-1:0] ages [WORDS];
    logic [SKETCH_AGE_W-1:0] write_age;

    assign write_age = SKETCH_AGE_W'((write_epoch != epoch) || epoch_tick);

    for (genvar group = 0; group < AGE_GROUPS; group++) begin : g_age_group
      logic group_write;
      logic group_clock;

      assign group_write = increment[10] && word_index[10][SKETCH_WORD_INDEX_W-1:GROUP_BITS] == group;

      fpe_clock_gate u_gate (
        .clock(clock),
        .enable(epoch_tick | clear_active | group_write),
        .test_enable(test_enable),
        .gated_clock(group_clock)
      );

      for (genvar entry = 0; entry < GROUP_WORDS; entry++) begin : g_entry
        logic [SKETCH_AGE_W-1:0] age;

        always_ff @(posedge group_clock) begin
          if (clear_active) begin
            age <= '0;
          end else if (group_write && word_index[10][GROUP_BITS-1:0] == entry) begin
            age <= write_age;
          end else if (epoch_tick && age != AGE_MAX) begin
            age <= age + 1'b1;
          end
        end

        assign ages[group * GROUP_WORDS + entry] = age;
      end
    end

    // stage 7: age and the writes that the read will miss
    logic                    forward_s8;
    logic                    history_s8;
    logic                    forward_s9;
    logic [SKETCH_AGE_W-1:0] age_s8;
    logic                    epoch_s8;

    always_ff @(posedge clock) begin
      forward_s8 <= increment[9] && word_index[7] == word_index[9];
      history_s8 <= increment[10] && word_index[7] == word_index[10];
      forward_s9 <= increment[9] && word_index[8] == word_index[9];
      age_s8 <= ages[word_index[7]];
      epoch_s8 <= epoch;
    end

    // stage 8: macro word aged, or a newer write
    // The write of the slot three ahead lands on the read edge, where the macro returns an unknown word.
    word_t word_s9;
    logic  epoch_s9;

    always_ff @(posedge clock) begin
      if (forward_s8) begin
        word_s9 <= write_word;
        epoch_s9 <= write_epoch;
      end else if (history_s8) begin
        word_s9 <= history_word;
        epoch_s9 <= history_epoch;
      end else begin
        word_s9 <= aged(read_data, age_s8);
        epoch_s9 <= epoch_s8;
      end
    end

    // stage 9: sketch loop
    word_t    own_word;
    word_t    forwarded_word;
    word_t    current_word;
    counter_t current;
    counter_t incremented;
    word_t    updated_word;
    logic [1:0] lane;

    assign lane = index_pipe[9][1:0];
    assign own_word = (epoch_s9 != epoch) ? halved(word_s9) : word_s9;
    assign forwarded_word = (write_epoch != epoch) ? halved(write_word) : write_word;
    assign current_word = forward_s9 ? forwarded_word : own_word;
    assign current = current_word[lane];
    assign incremented = (current == '1) ? current : current + 1'b1;

    always_comb begin
      updated_word = current_word;
      updated_word[lane] = incremented;
    end

    assign row_heavy[row] = current >= threshold_less_one;

    always_ff @(posedge clock) begin
      write_word <= updated_word;
      write_epoch <= epoch;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      heavy_s10 <= 1'b0;
    end else begin
      heavy_s10 <= increment[9] && threshold_enabled && &row_heavy;
    end
  end

  // checks
  logic [6:4] lookup;
  logic [3:0] since_tick;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lookup <= '0;
    end else begin
      lookup <= {lookup[5:4], lookup_s3};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || epoch_tick) begin
      since_tick <= '0;
    end else if (since_tick != '1) begin
      since_tick <= since_tick + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!epoch_tick || since_tick == '1)
        else $error("two epoch ticks within 16 cycles");
      assert (!increment_s6 || lookup[6])
        else $error("sketch increment without a lookup");
    end
  end

endmodule
