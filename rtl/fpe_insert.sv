module fpe_insert
  import fpe_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          test_enable,
  input  logic                          age_step,

  input  logic                          request_valid,
  input  logic [TAG_W-1:0]              request_tag,
  input  logic [INDEX_W-1:0]            request_base,
  input  logic [TIME_W-1:0]             request_time,
  input  logic [RATE_W-1:0]             request_rate,
  input  logic [BURST_W-1:0]            request_burst,
  output logic                          request_dropped,

  input  logic                          slot_free_s3,
  output logic                          step_s3,
  output logic [TAG_W-1:0]              step_tag,
  output logic [WAYS-1:0][INDEX_W-1:0]  step_index,
  output logic [TIME_W-1:0]             step_time,
  output logic [AGE_W-1:0]              step_age,
  output logic [RATE_W-1:0]             step_rate,
  output logic [BURST_W-1:0]            step_burst,

  input  logic [TAG_W-1:0]              tag_s5,
  input  logic [WAYS-1:0]               hit_s5,
  input  logic [WAYS-1:0]               empty_s5,
  input  logic [WAYS-1:0][TAG_W-1:0]    resident_tag_s5,
  input  logic [WAYS-1:0][INDEX_W-1:0]  index_s5,
  output logic                          stash_hit_s5,
  output logic                          step_s5,
  output logic [WAYS-1:0]               step_way_s5,
  output logic                          step_fresh_s5,
  output logic                          step_stash_load_s5,

  output logic                          record_valid,
  output logic                          record_evict,
  output logic [1:0]                    record_way,
  output logic [INDEX_W-1:0]            record_index,
  output logic [TAG_W-1:0]              record_tag,
  input  logic                          record_ready
);

  localparam int QUEUE_ENTRIES = 4;
  localparam int DISPLACEMENTS = 8;

  typedef struct packed {
    logic [TAG_W-1:0]             tag;
    logic [INDEX_W-1:0]           base;
    logic [TIME_W-1:0]            time_stamp;
    logic [RATE_W-1:0]            rate;
    logic [BURST_W-1:0]           burst;
  } request_t;

  typedef enum logic [1:0] {
    IDLE,
    READY,
    FLIGHT,
    PREPARE
  } engine_state_t;

  engine_state_t state;
  logic          moving;

  // request queue
  request_t          queue [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] queue_valid;
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic              queue_full;
  logic [QUEUE_ENTRIES-1:0] queued;
  logic              duplicate;
  logic              push;
  logic              pop;
  logic [AGE_W-1:0]  queue_age [QUEUE_ENTRIES];

  assign queue_full = &queue_valid;
  assign pop = state == IDLE && queue_valid[queue_head];

  assign duplicate = |queued || ((state != IDLE) && !moving && step_tag == request_tag);

  assign push = request_valid && !duplicate && !queue_full;
  assign request_dropped = request_valid && !duplicate && queue_full;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_queue
    logic entry_write;
    logic entry_clock;

    assign entry_write = push && queue_tail == 2'(entry);

    fpe_clock_gate u_gate (
      .clock(clock),
      .enable(entry_write),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    request_t entry_value;

    always_ff @(posedge entry_clock) begin
      entry_value.tag <= request_tag;
      entry_value.base <= request_base;
      entry_value.time_stamp <= request_time;
      entry_value.rate <= request_rate;
      entry_value.burst <= request_burst;
    end

    assign queue[entry] = entry_value;
    assign queued[entry] = queue_valid[entry] && entry_value.tag == request_tag;

    // age steps since the request, so that the inserted state's age and its
    // last time (the request's time) describe the same moment
    logic [AGE_W-1:0] entry_age;

    always_ff @(posedge clock) begin
      if (entry_write) begin
        entry_age <= '0;
      end else begin
        entry_age <= age_after(entry_age, age_step);
      end
    end

    assign queue_age[entry] = entry_age;
  end

  // stash entry: flow, and the slot it left
  logic               stash_valid;
  logic [TAG_W-1:0]   stash_tag;
  logic [1:0]         stash_way;
  logic [INDEX_W-1:0] stash_index;
  logic [3:0]         displacements;
  logic [1:0]         victim_pointer;

  assign stash_hit_s5 = stash_valid && stash_tag == tag_s5;

  // step in flight
  logic [5:4] step_pipe;

  assign step_s3 = state == READY && slot_free_s3 && !record_valid;
  assign step_s5 = step_pipe[5];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      step_pipe <= '0;
    end else begin
      step_pipe <= {step_pipe[4], step_s3};
    end
  end

  // stage 6: decision
  logic [WAYS-1:0] candidates;
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] lowest_free;
  logic [1:0]      victim;
  logic [1:0]      free_way;
  logic            resident;
  logic            place;
  logic            displace;
  logic            evict;

  always_comb begin
    candidates = '1;
    if (moving) begin
      candidates[stash_way] = 1'b0;
    end
  end

  assign free_ways = candidates & empty_s5;
  assign lowest_free = free_ways & ~(free_ways - WAYS'(1));
  assign resident = !moving && (|hit_s5 || stash_hit_s5);

  always_comb begin
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (lowest_free[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign victim = (moving && victim_pointer == stash_way) ? victim_pointer + 2'd1 : victim_pointer;
  assign place = step_s5 && !resident && |free_ways;
  assign displace = step_s5 && !resident && !(|free_ways) && displacements != 4'(DISPLACEMENTS);
  assign evict = step_s5 && moving && !(|free_ways) && displacements == 4'(DISPLACEMENTS);

  always_comb begin
    step_way_s5 = '0;
    if (place) begin
      step_way_s5 = lowest_free;
    end else if (displace) begin
      step_way_s5[victim] = 1'b1;
    end
  end

  assign step_fresh_s5 = !moving;
  assign step_stash_load_s5 = displace;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stash_valid <= 1'b0;
      displacements <= '0;
      victim_pointer <= '0;
    end else begin
      if (displace) begin
        stash_valid <= 1'b1;
        displacements <= displacements + 4'd1;
        victim_pointer <= victim + 2'd1;
      end else if (place || evict) begin
        stash_valid <= 1'b0;
        displacements <= '0;
      end
      if (step_s5 && resident) begin
        displacements <= '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (displace) begin
      stash_tag <= resident_tag_s5[victim];
      stash_way <= victim;
      stash_index <= index_s5[victim];
    end
  end

  // records: insertion at the first slot, eviction at the slot last left
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else if ((place || displace) && !moving) begin
      record_valid <= 1'b1;
    end else if (evict) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (step_s5 && !moving) begin
      record_evict <= 1'b0;
      record_way <= place ? free_way : victim;
      record_index <= index_s5[place ? free_way : victim];
      record_tag <= step_tag;
    end else if (evict) begin
      record_evict <= 1'b1;
      record_way <= stash_way;
      record_index <= stash_index;
      record_tag <= stash_tag;
    end
  end

  // engine
  logic [INDEX_W-1:0]           stash_base;
  logic [WAYS-1:0][INDEX_W-1:0] move_index;
  logic [WAYS-1:0][INDEX_W-1:0] new_index;
  logic [INDEX_W-1:0]           step_base;
  request_t                     head;

  assign head = queue[queue_head];

  assign stash_base = stash_index ^ way_offset(stash_tag, stash_way);

  for (genvar way = 0; way < WAYS; way++) begin : g_way_index
    assign new_index[way] = step_base ^ way_offset(step_tag, 2'(way));
    assign move_index[way] = stash_base ^ way_offset(stash_tag, 2'(way));
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
      moving <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pop) begin
            state <= PREPARE;
            moving <= 1'b0;
          end
        end
        READY: begin
          if (step_s3) begin
            state <= FLIGHT;
          end
        end
        FLIGHT: begin
          if (step_s5) begin
            if (displace) begin
              state <= PREPARE;
            end else begin
              state <= IDLE;
            end
            moving <= displace;
          end
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // the request's age goes on counting while the engine holds it; it is still
  // the inserted flow's in the cycle after step_s5, where the meter takes it
  always_ff @(posedge clock) begin
    if (pop) begin
      step_age <= age_after(queue_age[queue_head], age_step);
    end else begin
      step_age <= age_after(step_age, age_step);
    end
  end

  always_ff @(posedge clock) begin
    if (pop) begin
      step_tag <= head.tag;
      step_base <= head.base;
      step_time <= head.time_stamp;
      step_rate <= head.rate;
      step_burst <= head.burst;
    end else if (state == PREPARE && moving) begin
      step_tag <= stash_tag;
      step_index <= move_index;
    end else if (state == PREPARE) begin
      step_index <= new_index;
    end
  end

  // checks
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!step_s5 || state == FLIGHT)
        else $error("insertion step decided outside its flight");
      assert (!(step_s5 && moving && |hit_s5))
        else $error("flow in the stash is also resident in a bank");
    end
  end

endmodule
