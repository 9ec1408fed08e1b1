`timescale 1ns/1ps

module fpe_reset_timing_tb;

  import fpe_pkg::*;

  localparam longint CORE_PERIOD = 1250;
  localparam longint CORE_FIRST_EDGE = 625;
  localparam longint HOST_PERIOD = 2000;
  localparam longint HOST_FIRST_EDGE = 1000;
  localparam int LATENCY = 13;
  localparam int CLEARING_EDGE = 3;

  // DFFHQNx1 at the typical corner and the slowest data slew, rounded up
  localparam longint SETUP = 40;
  localparam longint HOLD = 20;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;

  logic [LANES-1:0] ing_valid = '0;
  logic [LANES-1:0] ing_ready;
  logic [DESC_W-1:0] ing_desc [LANES];
  logic [LANES-1:0] vrd_valid;
  logic [VERDICT_W-1:0] vrd_verdict [LANES];
  logic tlm_valid;
  logic tlm_ready = 1'b1;
  logic [63:0] tlm_data;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  always #0.625 core_clk = ~core_clk;
  always #1.0 host_clk = ~host_clk;

  fpe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_desc(ing_desc[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_desc(ing_desc[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_desc(ing_desc[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_desc(ing_desc[3]),
    .vrd0_valid(vrd_valid[0]),
    .vrd0_verdict(vrd_verdict[0]),
    .vrd1_valid(vrd_valid[1]),
    .vrd1_verdict(vrd_verdict[1]),
    .vrd2_valid(vrd_valid[2]),
    .vrd2_verdict(vrd_verdict[2]),
    .vrd3_valid(vrd_valid[3]),
    .vrd3_verdict(vrd_verdict[3]),
    .tlm_valid(tlm_valid),
    .tlm_ready(tlm_ready),
    .tlm_data(tlm_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int failures;
  longint core_edge;

  task automatic fail(input string message);
    if (failures < 40) $display("FAIL %0.3f ns: %s", $realtime, message);
    failures++;
  endtask

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint after_edge(input longint at, input longint first, input longint period);
    return ((at - first) % period + period) % period;
  endfunction

  // Distribution delays per clock domain, written into the variables that the
  // script adds to its copy of each synchronizer. The release leaves a
  // register in both designs, so its delay is held within a register path's
  // range.
  real core_delay_ps;
  real host_delay_ps;

  function automatic real register_path(input real delay, input longint period);
    if (delay < real'(HOLD)) return real'(HOLD) / 1000.0;
    if (delay > real'(period - SETUP)) return real'(period - SETUP) / 1000.0;
    return delay / 1000.0;
  endfunction

  initial begin
    if (!$value$plusargs("core_delay_ps=%f", core_delay_ps) || !$value$plusargs("host_delay_ps=%f", host_delay_ps)) begin
      $display("FAIL +core_delay_ps and +host_delay_ps are required");
      $display("RESET TIMING FAIL");
      $finish;
    end
    dut.u_core_reset.assertion_delay = core_delay_ps / 1000.0;
    dut.u_host_reset_core.assertion_delay = core_delay_ps / 1000.0;
    dut.u_core_reset_host.assertion_delay = host_delay_ps / 1000.0;
    dut.u_host_reset.assertion_delay = host_delay_ps / 1000.0;
    dut.u_core_reset.release_delay = register_path(core_delay_ps, CORE_PERIOD);
    dut.u_host_reset_core.release_delay = register_path(core_delay_ps, CORE_PERIOD);
    dut.u_core_reset_host.release_delay = register_path(host_delay_ps, HOST_PERIOD);
    dut.u_host_reset.release_delay = register_path(host_delay_ps, HOST_PERIOD);
  end

  // each register reset against the setup and hold window of its clock
  bit watching;
  longint register_reset_phase;
  int violations;

  task automatic window(input string name, input longint first, input longint period, output longint phase);
    longint at;
    at = now_ps();
    phase = after_edge(at, first, period);
    if (watching && (phase < HOLD || period - phase < SETUP)) begin
      violations++;
      fail($sformatf("%s changes %0d ps after an edge of its clock and %0d ps before the next", name, phase,
                     period - phase));
    end
  endtask

  always @(dut.core_reset_n) begin
    longint phase;
    window("core reset at the core registers", CORE_FIRST_EDGE, CORE_PERIOD, phase);
    if (dut.core_reset_n === 1'b0) register_reset_phase = phase;
  end

  always @(dut.core_reset_host_n) begin
    longint phase;
    window("core reset at the host registers", HOST_FIRST_EDGE, HOST_PERIOD, phase);
  end

  always @(dut.host_reset_core_n) begin
    longint phase;
    window("host reset at the core registers", CORE_FIRST_EDGE, CORE_PERIOD, phase);
  end

  always @(dut.host_reset_n) begin
    longint phase;
    window("host reset at the host registers", HOST_FIRST_EDGE, HOST_PERIOD, phase);
  end

  // lanes: one flow per lane, each on its own shard, so that no lane waits
  logic [KEY_W-1:0] lane_key [LANES];
  logic [KEY_W-1:0] probe_key;
  logic [2:0] probe_shard;
  logic [WAYS-1:0][INDEX_W-1:0] probe_index;
  logic [TAG_W-1:0] probe_tag;
  logic [SKETCH_INDEX_W-1:0] probe_sketch_0;
  logic [SKETCH_INDEX_W-1:0] probe_sketch_1;

  fpe_hash u_probe (
    .key(probe_key),
    .shard(probe_shard),
    .way_index(probe_index),
    .tag(probe_tag),
    .sketch_index_0(probe_sketch_0),
    .sketch_index_1(probe_sketch_1)
  );

  bit traffic;
  bit read_pending;

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0 && read_pending) begin
        ing_desc[lane] <= {64'd0, 16'd0, 16'h00AA, OP_READ_COUNTER, 1'b0, 3'd0, 14'd0, 5'(CONFIG_CLASS), 13'd0};
        ing_valid[lane] <= 1'b1;
      end else begin
        ing_desc[lane] <= {lane_key[lane], 14'd64, 5'd0, 13'(core_edge)};
        ing_valid[lane] <= traffic;
      end
    end
  end

  // core monitor: each verdict at the latency after its acceptance
  longint accepted [LANES][64];
  int head [LANES];
  int tail [LANES];
  bit resetting;
  bit closed;
  longint assert_edge;
  int given [LANES][8];
  int last_edge;

  always @(posedge core_clk) begin
    int k;
    core_edge++;
    k = int'(core_edge - assert_edge);
    for (int lane = 0; lane < LANES; lane++) begin
      if (closed && k >= 1 && ing_ready[lane] !== 1'b0)
        fail($sformatf("ing%0d_ready is %b at core edge %0d after the assertion", lane, ing_ready[lane], k));
      if (vrd_valid[lane] !== 1'b0 && vrd_valid[lane] !== 1'b1) begin
        if (watching) fail($sformatf("vrd%0d_valid is %b at core edge %0d", lane, vrd_valid[lane], core_edge));
      end else if (vrd_valid[lane]) begin
        if (head[lane] == tail[lane] || accepted[lane][head[lane] % 64] + LATENCY != core_edge) begin
          fail($sformatf("lane %0d: verdict at core edge %0d (%0d after the assertion) with none due", lane, core_edge,
                         k));
        end else begin
          head[lane]++;
          if (vrd_verdict[lane][V_SHARD_LSB +: 3] != 3'(lane))
            fail($sformatf("lane %0d: verdict %03h names another shard", lane, vrd_verdict[lane]));
        end
        if (resetting && k >= 1 && k < 8) given[lane][k]++;
        if (resetting && k > last_edge)
          fail($sformatf("lane %0d: verdict at core edge %0d after the assertion, after the clearing edge", lane, k));
      end else if (head[lane] != tail[lane] && accepted[lane][head[lane] % 64] + LATENCY == core_edge) begin
        if (!(resetting && k > CLEARING_EDGE))
          fail($sformatf("lane %0d: no verdict at core edge %0d (%0d after the assertion) for the descriptor accepted at %0d",
                         lane, core_edge, k, accepted[lane][head[lane] % 64]));
        head[lane]++;
      end
      if (ing_valid[lane] === 1'b1 && ing_ready[lane] === 1'b1) begin
        accepted[lane][tail[lane] % 64] = core_edge;
        tail[lane]++;
        if (lane == 0 && read_pending) read_pending = 1'b0;
      end
    end
  end

  // host monitor: the held word stays until the FIFO is emptied
  bit holding;
  longint assert_time;
  int host_after;
  int host_fall;
  bit host_early;
  bit host_late;
  logic [63:0] held_word;

  always @(posedge host_clk) begin
    if (holding) begin
      if (now_ps() > assert_time) host_after++;
      if (host_after >= 1 && host_fall == 0 && tlm_valid !== 1'b1) host_fall = host_after - 1;
      if (host_after >= 1 && host_after <= CLEARING_EDGE - int'(host_early) && (tlm_valid !== 1'b1 || tlm_data !== held_word))
        fail($sformatf("telemetry word withdrawn at host edge %0d after the core reset's assertion", host_after));
      if (host_after > CLEARING_EDGE + int'(host_late) && tlm_valid !== 1'b0)
        fail($sformatf("tlm_valid is %b at host edge %0d after the core reset's assertion", tlm_valid, host_after));
    end
  end

  // watchdog
  initial begin
    #20000;
    $display("FAIL run did not finish within 20 us (core edge %0d)", core_edge);
    $display("RESET TIMING FAIL");
    $finish;
  end

  // the core reset falls the given offset before a core edge or a host edge
  task automatic scenario(input longint offset, input bit host_aligned);
    longint start;
    longint pin_core;
    longint pin_host;
    int edges[8];
    int last_given;

    // a counter reply held in the FIFO, then a lookup on every lane in every cycle
    tlm_ready = 1'b0;
    read_pending = 1'b1;
    start = core_edge;
    while (!tlm_valid && core_edge < start + 200) @(posedge core_clk);
    if (!tlm_valid) fail("no counter reply in the telemetry FIFO before the assertion");
    held_word = tlm_data;
    traffic = 1'b1;
    repeat (LATENCY + 8) @(posedge core_clk);

    if (host_aligned) begin
      @(posedge host_clk);
      #((HOST_PERIOD - offset) / 1000.0);
    end else begin
      @(posedge core_clk);
      #((CORE_PERIOD - offset) / 1000.0);
    end
    core_rst_n = 1'b0;
    assert_time = now_ps();
    assert_edge = core_edge;
    pin_core = CORE_PERIOD - after_edge(assert_time, CORE_FIRST_EDGE, CORE_PERIOD);
    pin_host = HOST_PERIOD - after_edge(assert_time, HOST_FIRST_EDGE, HOST_PERIOD);

    // A fall inside the first flop's window may be taken one edge late. The
    // zero-delay flop takes it at once, and the check then allows either.
    last_edge = pin_core < SETUP ? CLEARING_EDGE + 1 : CLEARING_EDGE;
    host_late = pin_host < SETUP;
    host_early = HOST_PERIOD - pin_host < HOLD;
    host_after = 0;
    host_fall = 0;
    foreach (given[lane, k]) given[lane][k] = 0;
    violations = 0;
    resetting = 1'b1;
    closed = 1'b1;
    holding = 1'b1;

    repeat (8) @(posedge core_clk);
    traffic = 1'b0;
    #(CORE_PERIOD / 2000.0);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    closed = 1'b0;
    holding = 1'b0;
    repeat (LATENCY + 2) @(posedge core_clk);
    resetting = 1'b0;

    for (int k = 1; k < 8; k++) begin
      edges[k] = 0;
      for (int lane = 0; lane < LANES; lane++) edges[k] += given[lane][k];
    end
    last_given = 0;
    for (int k = 1; k < 8; k++) if (edges[k] > 0) last_given = k;
    if (last_given == 0) fail("no verdict after the assertion");
    if (host_fall == 0) fail("tlm_valid did not fall during the core reset");
    $display("SCENARIO fall %0d ps before a core edge and %0d before a host edge, at the core registers %0d ps after an edge, verdicts at edges 1 to 5 %0d %0d %0d %0d %0d, last at %0d, tlm_valid falls at host edge %0d, %0d in a window",
             pin_core, pin_host, register_reset_phase, edges[1], edges[2], edges[3], edges[4], edges[5], last_given,
             host_fall, violations);
    for (int lane = 0; lane < LANES; lane++) head[lane] = tail[lane];

    // the FIFO was emptied: nothing comes until the next reply
    tlm_ready = 1'b1;
    start = core_edge;
    while (ing_ready !== '1 && core_edge < start + 400) begin
      @(posedge core_clk);
      if (tlm_valid !== 1'b0) fail($sformatf("tlm_valid is %b after the core reset", tlm_valid));
    end
    if (ing_ready !== '1) fail($sformatf("lanes not ready %0d core cycles after the release", core_edge - start));
    repeat (4) @(posedge core_clk);
  endtask

  initial begin
    longint start;
    int found;
    int seed;

    for (int lane = 0; lane < LANES; lane++) ing_desc[lane] = '0;
    seed = 29;
    void'($urandom(seed));
    found = 0;
    for (int attempt = 0; attempt < 1000 && found < LANES; attempt++) begin
      probe_key = {$urandom, $urandom, $urandom, $urandom};
      #0.001;
      if (int'(probe_shard) < LANES && lane_key[probe_shard] === 'x) begin
        lane_key[probe_shard] = probe_key;
        found++;
      end
    end
    if (found < LANES) fail("no key found for every lane's shard");

    // power-up reset, longer than both minimums
    #0.3;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #20.0;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    start = core_edge;
    while (ing_ready !== '1 && core_edge < start + 400) @(posedge core_clk);
    if (ing_ready !== '1) fail("lanes not ready after the power-up reset");
    repeat (8) @(posedge core_clk);
    watching = 1'b1;

    // offsets before a core edge, then before a host edge
    for (longint offset = 25; offset < CORE_PERIOD; offset += offset == 25 ? 25 : 100) scenario(offset, 1'b0);
    for (longint offset = 25; offset < HOST_PERIOD; offset += offset == 25 ? 25 : 100) scenario(offset, 1'b1);

    $display("core delay %0.0f ps, host delay %0.0f ps, %0d failures", core_delay_ps, host_delay_ps, failures);
    if (failures == 0) $display("RESET TIMING PASS");
    else $display("RESET TIMING FAIL");
    $finish;
  end

endmodule
