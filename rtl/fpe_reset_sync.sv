module fpe_reset_sync #(
  // 1 where a port gate falls with the reset pin (ingL_ready, tlm_valid)
  parameter bit GATE = 1'b0
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic reset_gate_n
);

  // Register copy: the pin sampled by two plain flops, so that the assertion,
  // like the release, reaches the registers' synchronous resets just after an
  // edge of this clock. Every register of the domain takes its reset from it.
  logic sample_first;
  logic sample_second;

  always_ff @(posedge clock) begin
    sample_first <= reset_in_n;
    sample_second <= sample_first;
  end

  // test_mode hands the reset pin straight through
  assign reset_out_n = test_mode ? reset_in_n : sample_second;

  if (GATE) begin : g_gate
    // Gate copy: asserted as the reset pin falls, released after two edges.
    // It drives only the gates of the ports that fall with the reset. These
    // two flops are the only ones with an asynchronous clear, and they stay
    // out of the scan chains.
    logic first;
    logic second;

    always_ff @(posedge clock or negedge reset_in_n) begin
      if (!reset_in_n) begin
        first <= 1'b0;
        second <= 1'b0;
      end else begin
        first <= 1'b1;
        second <= first;
      end
    end

    assign reset_gate_n = test_mode ? reset_in_n : second;
  end else begin : g_no_gate
    assign reset_gate_n = 1'b1;
  end

endmodule
