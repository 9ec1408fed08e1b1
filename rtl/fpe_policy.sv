module fpe_policy
  import fpe_pkg::*;
#(
  parameter int POLICY_CLASSES = 8
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                test_enable,

  input  logic [CLASS_W-1:0]  class_s3,
  input  logic                write_s3,
  input  logic [POLICY_W-1:0] write_entry_s3,

  output logic [POLICY_W-1:0] entry_s4
);

  logic [POLICY_W-1:0] entries [POLICY_CLASSES];
  logic [POLICY_W-1:0] next_entry;

  // Every entry loads the same word, because its clock gate opens only for its own write or the reset.
  assign next_entry = reset_n ? write_entry_s3 : '0;

  for (genvar entry = 0; entry < POLICY_CLASSES; entry++) begin : g_entry
    logic                entry_write;
    logic                entry_clock;
    logic [POLICY_W-1:0] value;

    assign entry_write = write_s3 && class_s3 == CLASS_W'(entry);

    fpe_clock_gate u_gate (
      .clock(clock),
      .enable(entry_write | !reset_n),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= next_entry;
    end

    assign entries[entry] = value;
  end

  // read, classes beyond the table police as class 0
  logic [POLICY_W-1:0] read_entry;

  always_comb begin
    read_entry = entries[0];
    for (int entry = 1; entry < POLICY_CLASSES; entry++) begin
      if (class_s3 == CLASS_W'(entry)) begin
        read_entry = entries[entry];
      end
    end
  end

  always_ff @(posedge clock) begin
    entry_s4 <= read_entry;
  end

endmodule
