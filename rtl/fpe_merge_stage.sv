module fpe_merge_stage #(
  parameter int SOURCES = 3,
  parameter int WIDTH = 64,
  parameter bit SECOND_ENTRY = 1'b1
) (
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            test_enable,

  input  logic [SOURCES-1:0]              source_valid,
  input  logic [SOURCES-1:0][WIDTH-1:0]   source_data,
  output logic [SOURCES-1:0]              source_ready,

  output logic                            valid,
  output logic [WIDTH-1:0]                data,
  input  logic                            ready
);

  // Every ready here is a flop, offered to one source at a time, so that no
  // combinational path runs along the spine or into a shard. Two entries keep
  // one word per cycle moving with that registered handshake.
  localparam int PICK_W = $clog2(SOURCES);

  logic [1:0]            count;
  logic [WIDTH-1:0]      head_word;
  logic [WIDTH-1:0]      tail_word;
  logic                  taken_in;
  logic                  taken_out;
  logic [WIDTH-1:0]      incoming;
  logic [1:0]            count_next;
  logic                  write_slot;

  assign taken_in = (source_valid & source_ready) != '0;
  assign valid = count != 2'd0;
  assign data = head_word;
  assign taken_out = valid && ready;
  assign count_next = count + 2'(taken_in) - 2'(taken_out);
  assign write_slot = count == 2'd1 && !taken_out;

  always_comb begin
    incoming = '0;
    for (int source = 0; source < SOURCES; source++) begin
      incoming = incoming | (source_data[source] & {WIDTH{source_ready[source]}});
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  logic head_load;
  logic tail_load;
  logic head_clock;

  assign head_load = taken_out || (taken_in && !write_slot);
  assign tail_load = taken_in && write_slot;

  fpe_clock_gate u_head_gate (
    .clock(clock),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_word <= taken_in && !write_slot ? incoming : tail_word;
  end

  // A stage whose ready is tied high never fills its second entry, and its
  // clock gate would be tied off, leaving 64 unclocked flops.
  if (SECOND_ENTRY) begin : g_tail
    logic tail_clock;

    fpe_clock_gate u_tail_gate (
      .clock(clock),
      .enable(tail_load),
      .test_enable(test_enable),
      .gated_clock(tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      tail_word <= incoming;
    end
  end else begin : g_no_tail
    assign tail_word = '0;
  end

  // round robin on the sources valid now
  logic [PICK_W-1:0]  last;
  logic [SOURCES-1:0] pick;

  always_comb begin
    logic found;
    found = 1'b0;
    pick = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (!found && source > int'(last) && source_valid[source]) begin
        pick[source] = 1'b1;
        found = 1'b1;
      end
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (!found && source <= int'(last) && source_valid[source]) begin
        pick[source] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last <= PICK_W'(SOURCES - 1);
      source_ready <= '0;
    end else begin
      if (count_next != 2'd2) begin
        for (int source = 0; source < SOURCES; source++) begin
          if (pick[source]) begin
            last <= PICK_W'(source);
          end
        end
      end
      source_ready <= count_next == 2'd2 ? '0 : pick;
    end
  end

endmodule
