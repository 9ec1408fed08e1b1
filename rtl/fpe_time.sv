module fpe_time
  import fpe_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,

  input  logic [LANES-1:0]              policed,
  input  logic [LANES-1:0][TS_W-1:0]    stamp,
  output logic [LANES-1:0][TIME_W-1:0]  extended,

  output logic                          age_step
);

  // time counter, loaded by the first policed descriptor after reset
  logic              loaded;
  logic [TIME_W-1:0] counter;
  logic [TIME_W-1:0] current;
  logic [TS_W-1:0]   first_stamp;

  always_comb begin
    first_stamp = stamp[LANES-1];
    for (int lane = LANES - 2; lane >= 0; lane--) begin
      if (policed[lane]) begin
        first_stamp = stamp[lane];
      end
    end
  end

  assign current = loaded ? counter : {3'b000, first_stamp};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loaded <= 1'b0;
    end else if (policed != '0) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    counter <= current + 16'd1;
  end

  // nearest value with the same low bits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [TS_W-1:0] offset;
      offset = stamp[lane] - current[TS_W-1:0];
      extended[lane] = current + {{(TIME_W - TS_W){offset[TS_W-1]}}, offset};
    end
  end

  // age step every 8192 cycles from the end of the reset
  logic [$clog2(AGE_STEP_CYCLES)-1:0] age_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      age_count <= '0;
      age_step <= 1'b0;
    end else begin
      age_count <= age_count + 1'b1;
      age_step <= &age_count;
    end
  end

endmodule
