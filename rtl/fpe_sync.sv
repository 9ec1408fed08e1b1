module fpe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] source,
  output logic [WIDTH-1:0] synced
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      first <= '0;
      synced <= '0;
    end else begin
      first <= source;
      synced <= first;
    end
  end

endmodule
