`timescale 1ns/1ps

module fpe_xcheck_tb;

  import fpe_pkg::*;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic host_rst_n = 1'bx;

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

  // reset lengths in cycles of each reset's own clock
  int core_reset_cycles = 8;
  int host_reset_cycles = 4;
  int settle_cycles = 4;
  bit checking;
  int failures;
  longint cycle;
  longint accepted;
  longint verdicts;
  longint words;
  longint hits;
  longint refusals;

  always @(posedge core_clk) cycle <= cycle + 1;

  // lane queues
  logic [DESC_W-1:0] queue [LANES][256];
  int head [LANES];
  int tail [LANES];
  int stamped [LANES] = '{-1, -1, -1, -1};

  task automatic push(input int lane, input logic [DESC_W-1:0] desc);
    queue[lane][tail[lane] % 256] = desc;
    tail[lane]++;
  endtask

  function automatic int waiting();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += tail[lane] - head[lane];
    return total;
  endfunction

  // stamped when first offered
  function automatic logic [DESC_W-1:0] lookup(input logic [KEY_W-1:0] key);
    logic [LEN_W-1:0] length;
    length = LEN_W'(64 + ($urandom % 1400));
    return {key, length, 5'd0, 13'd0};
  endfunction

  function automatic logic [DESC_W-1:0] config_desc(input int shard, input logic [3:0] opcode,
                                                    input logic [15:0] address, input logic [63:0] data,
                                                    input logic [15:0] id);
    return {data, address, id, opcode, 1'b0, 3'(shard), 14'd0, 5'(CONFIG_CLASS), 13'd0};
  endfunction

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ing_valid[lane] === 1'b1 && ing_ready[lane] === 1'b1) begin
        accepted++;
        head[lane] = head[lane] + 1;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [DESC_W-1:0] next;
      ing_valid[lane] <= tail[lane] > head[lane];
      if (tail[lane] > head[lane]) begin
        next = queue[lane][head[lane] % 256];
        if (next[DESC_CLASS_LSB +: CLASS_W] != CONFIG_CLASS && stamped[lane] != head[lane]) begin
          next[TS_W-1:0] = 13'(cycle);
          queue[lane][head[lane] % 256] = next;
          stamped[lane] = head[lane];
        end
        ing_desc[lane] <= next;
      end
    end
  end

  // control outputs, sampled between edges
  task automatic unknown(input string name, input string value);
    if (failures < 20) begin
      $display("FAIL %s is %s at %0.3f ns (core cycle %0d)", name, value, $realtime, cycle);
    end
    failures++;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(ing_ready[lane])) unknown($sformatf("ing%0d_ready", lane), $sformatf("%b", ing_ready[lane]));
        if ($isunknown(vrd_valid[lane])) unknown($sformatf("vrd%0d_valid", lane), $sformatf("%b", vrd_valid[lane]));
        if (vrd_valid[lane] === 1'b1 && $isunknown(vrd_verdict[lane])) begin
          unknown($sformatf("vrd%0d_verdict", lane), $sformatf("%b", vrd_verdict[lane]));
        end
        if (vrd_valid[lane] === 1'b1) begin
          verdicts++;
          hits += vrd_verdict[lane][V_HIT] === 1'b1;
          refusals += vrd_verdict[lane][V_REFUSED] === 1'b1;
        end
      end
    end
  end

  always @(negedge host_clk) begin
    if (checking) begin
      if ($isunknown(tlm_valid)) unknown("tlm_valid", $sformatf("%b", tlm_valid));
      if (tlm_valid === 1'b1 && $isunknown(tlm_data)) unknown("tlm_data", $sformatf("%h", tlm_data));
      if (tlm_valid === 1'b1) words++;
    end
  end

  // resets from unknown pins, each at its minimum length
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("host_reset_cycles=%d", host_reset_cycles));
    repeat (3) @(posedge core_clk);
    #0.3;
    fork
      begin
        if (core_reset_cycles > 0) begin
          core_rst_n = 1'b0;
          repeat (core_reset_cycles) @(posedge core_clk);
          #0.3;
        end
        core_rst_n = 1'b1;
      end
      begin
        if (host_reset_cycles > 0) begin
          host_rst_n = 1'b0;
          repeat (host_reset_cycles) @(posedge host_clk);
          #0.3;
        end
        host_rst_n = 1'b1;
      end
    join
    repeat (settle_cycles) @(posedge core_clk);
    checking = 1'b1;
  end

  // Only for showing that the check fails: the shards skip their SRAM clear
  // and the lanes open on unwritten words.
  initial begin
    if ($test$plusargs("skip_clear")) begin
      wait (core_rst_n === 1'b1);
      force dut.u_shard0.clearing = 1'b0;
      force dut.u_shard1.clearing = 1'b0;
      force dut.u_shard2.clearing = 1'b0;
      force dut.u_shard3.clearing = 1'b0;
      force dut.u_shard4.clearing = 1'b0;
      force dut.u_shard5.clearing = 1'b0;
      force dut.u_shard6.clearing = 1'b0;
      force dut.u_shard7.clearing = 1'b0;
      force dut.init_done = '1;
    end
  end

  // watchdog
  initial begin
    #4000;
    $display("FAIL run did not finish within 4 us (core cycle %0d)", cycle);
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    logic [KEY_W-1:0] flows [32];
    longint start;
    int lane;
    int seed;

    seed = 7;
    void'($urandom(seed));
    for (int flow = 0; flow < 32; flow++) begin
      flows[flow] = {$urandom, $urandom, $urandom, $urandom};
    end
    wait (checking);

    // idle through the SRAM clear, then a few cycles more
    start = cycle;
    while (ing_ready !== '1 && cycle < start + 1000) @(posedge core_clk);
    if (ing_ready !== '1) begin
      $display("FAIL lanes not ready %0d cycles after reset (ready %b)", cycle - start, ing_ready);
      failures++;
    end else begin
      $display("lanes ready %0d core cycles after the check started", cycle - start);
    end
    repeat (20) @(posedge core_clk);

    // class 0 inserts on every shard from a count of one
    for (int shard = 0; shard < SHARDS; shard++) begin
      push(shard % LANES, config_desc(shard, OP_WRITE_POLICY, 16'd0,
                                      {7'd0, 1'b1, 2'd0, 2'd1, 20'd3000, 20'd6000, 12'd512},
                                      16'(2 * shard)));
      repeat (30) @(posedge core_clk);
      push(shard % LANES, config_desc(shard, OP_WRITE_PARAM, 16'd0, 64'd1, 16'(2 * shard + 1)));
      repeat (30) @(posedge core_clk);
    end

    // a burst on all lanes, each flow four times
    for (int round = 0; round < 4; round++) begin
      for (int flow = 0; flow < 32; flow++) begin
        lane = $urandom % LANES;
        push(lane, lookup(flows[flow]));
      end
    end
    while (waiting() > 0) @(posedge core_clk);

    // counter reads, one per shard
    for (int shard = 0; shard < SHARDS; shard++) begin
      push(shard % LANES, config_desc(shard, OP_READ_COUNTER, 16'd0, 64'd0, 16'(100 + shard)));
    end

    // idle until the pipeline and the telemetry FIFO drain
    repeat (400) @(posedge core_clk);

    if (accepted == 0 || verdicts != accepted) begin
      $display("FAIL %0d descriptors accepted, %0d verdicts", accepted, verdicts);
      failures++;
    end
    if (words == 0) begin
      $display("FAIL no telemetry word");
      failures++;
    end
    $display("%0d descriptors accepted, %0d verdicts (%0d hits, %0d refused), %0d telemetry words, %0d failures",
             accepted, verdicts, hits, refusals, words, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
