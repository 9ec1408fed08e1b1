module fpe_spine_drop
  import fpe_pkg::*;
(
  input  logic [LANES-1:0]                             grant,
  input  logic [LANES-1:0][REQ_W-1:REQ_CONFIG_BIT]     lane_request,
  output logic                                         request_valid,
  output logic [REQ_W-1:0]                             request
);

  // The shard's input register closes this stage, so the grant flops, the
  // spine and this select share one cycle. Nothing else may be added here.
  logic [REQ_W-1:REQ_CONFIG_BIT] selected;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected = selected | (lane_request[lane] & {(REQ_W - REQ_CONFIG_BIT){grant[lane]}});
    end
  end

  assign request_valid = grant != '0;
  assign request = {selected, grant[3] | grant[2], grant[3] | grant[1]};

endmodule
