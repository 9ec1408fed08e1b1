module fpe_host_window
  import fpe_pkg::*;
(
  input  logic clock,
  input  logic core_reset_n,
  input  logic host_reset_n,
  output logic host_down,
  output logic credits_restore
);

  // host reset as seen here, then a drain of 64 cycles for the replies that
  // were already on their way when it came
  localparam int COUNT_W = $clog2(HOST_DRAIN_CYCLES + 1);

  logic [COUNT_W-1:0] remaining;

  always_ff @(posedge clock) begin
    if (!host_reset_n) begin
      remaining <= COUNT_W'(HOST_DRAIN_CYCLES);
      host_down <= 1'b1;
    end else if (!core_reset_n) begin
      remaining <= '0;
      host_down <= 1'b0;
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
      host_down <= remaining != COUNT_W'(1);
    end
  end

  assign credits_restore = host_reset_n && remaining == COUNT_W'(1);

endmodule
