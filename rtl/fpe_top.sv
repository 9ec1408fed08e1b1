module fpe_top
  import fpe_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       host_clk,
  input  logic                       host_rst_n,

  input  logic                       ing0_valid,
  output logic                       ing0_ready,
  input  logic [135:0]               ing0_desc,
  input  logic                       ing1_valid,
  output logic                       ing1_ready,
  input  logic [135:0]               ing1_desc,
  input  logic                       ing2_valid,
  output logic                       ing2_ready,
  input  logic [135:0]               ing2_desc,
  input  logic                       ing3_valid,
  output logic                       ing3_ready,
  input  logic [135:0]               ing3_desc,

  output logic                       vrd0_valid,
  output logic [11:0]                vrd0_verdict,
  output logic                       vrd1_valid,
  output logic [11:0]                vrd1_verdict,
  output logic                       vrd2_valid,
  output logic [11:0]                vrd2_verdict,
  output logic                       vrd3_valid,
  output logic [11:0]                vrd3_verdict,

  output logic                       tlm_valid,
  input  logic                       tlm_ready,
  output logic [63:0]                tlm_data,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // reset synchronizers, each reset into both domains; the registers take
  // the synchronously asserted copies, the port gates the asynchronous ones
  logic core_reset_n;
  logic core_reset_host_n;
  logic host_reset_n;
  logic host_reset_core_n;
  logic core_reset_gate_n;
  logic host_reset_gate_n;
  logic core_reset_host_gate_n;
  logic host_reset_core_gate_n;
  logic unused_reset_gates;

  assign unused_reset_gates = ^{core_reset_host_gate_n, host_reset_core_gate_n};

  fpe_reset_sync #(.GATE(1'b1)) u_core_reset (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n),
    .reset_gate_n(core_reset_gate_n)
  );

  fpe_reset_sync u_core_reset_host (
    .clock(host_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_host_n),
    .reset_gate_n(core_reset_host_gate_n)
  );

  fpe_reset_sync #(.GATE(1'b1)) u_host_reset (
    .clock(host_clk),
    .reset_in_n(host_rst_n),
    .test_mode(test_mode),
    .reset_out_n(host_reset_n),
    .reset_gate_n(host_reset_gate_n)
  );

  fpe_reset_sync u_host_reset_core (
    .clock(core_clk),
    .reset_in_n(host_rst_n),
    .test_mode(test_mode),
    .reset_out_n(host_reset_core_n),
    .reset_gate_n(host_reset_core_gate_n)
  );

  // lane pins
  logic [LANES-1:0]              ingress_valid;
  logic [LANES-1:0][DESC_W-1:0]  ingress_desc;
  logic [LANES-1:0]              ingress_ready;
  logic [LANES-1:0]              lane_ready;
  logic [LANES-1:0]              verdict_valid;
  logic [LANES-1:0][VERDICT_W-1:0] verdict;

  assign ingress_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ingress_desc = {ing3_desc, ing2_desc, ing1_desc, ing0_desc};

  // the reset gate is the only cell between these flops and their pins
  assign ingress_ready = lane_ready & {LANES{core_reset_gate_n}};

  assign ing0_ready = ingress_ready[0];
  assign ing1_ready = ingress_ready[1];
  assign ing2_ready = ingress_ready[2];
  assign ing3_ready = ingress_ready[3];

  assign vrd0_valid = verdict_valid[0];
  assign vrd1_valid = verdict_valid[1];
  assign vrd2_valid = verdict_valid[2];
  assign vrd3_valid = verdict_valid[3];
  assign vrd0_verdict = verdict[0];
  assign vrd1_verdict = verdict[1];
  assign vrd2_verdict = verdict[2];
  assign vrd3_verdict = verdict[3];

  // lanes open once every shard has cleared its memories
  logic [SHARDS-1:0] init_done;
  logic              lanes_enabled;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lanes_enabled <= 1'b0;
    end else begin
      lanes_enabled <= &init_done;
    end
  end

  // stages 0 to 2
  logic [LANES-1:0]                             policed;
  logic [LANES-1:0][TS_W-1:0]                   stamp;
  logic [LANES-1:0][TIME_W-1:0]                 extended;
  logic [LANES-1:0]                             head_valid;
  logic [LANES-1:0][2:0]                        head_shard;
  logic [LANES-1:0]                             head_config;
  logic [LANES-1:0]                             granted;
  logic [LANES-1:0]                             refused;
  logic [LANES-1:0][REQ_W-1:REQ_CONFIG_BIT]     lane_request;
  logic [SHARDS-1:0][LANES-1:0]                 grant;
  logic                                         age_step;
  logic                                         host_down;
  logic                                         credits_restore;
  logic                                         credit_return;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fpe_lane u_lane (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .lanes_enabled(lanes_enabled),
      .test_enable(scan_en),
      .ingress_valid(ingress_valid[lane]),
      .ingress_desc(ingress_desc[lane]),
      .ingress_open(ingress_ready[lane]),
      .ready(lane_ready[lane]),
      .policed(policed[lane]),
      .stamp(stamp[lane]),
      .extended(extended[lane]),
      .head_valid(head_valid[lane]),
      .head_shard(head_shard[lane]),
      .head_config(head_config[lane]),
      .granted(granted[lane]),
      .refused(refused[lane]),
      .request(lane_request[lane])
    );
  end

  fpe_time u_time (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .policed(policed),
    .stamp(stamp),
    .extended(extended),
    .age_step(age_step)
  );

  fpe_host_window u_host_window (
    .clock(core_clk),
    .core_reset_n(core_reset_n),
    .host_reset_n(host_reset_core_n),
    .host_down(host_down),
    .credits_restore(credits_restore)
  );

  fpe_arbiter u_arbiter (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .head_valid(head_valid),
    .head_shard(head_shard),
    .head_config(head_config),
    .host_down(host_down),
    .credits_restore(credits_restore),
    .credit_return(credit_return),
    .granted(granted),
    .refused(refused),
    .grant(grant)
  );

  // stage 3 to stage 10: spine drop-off and shards
  logic [SHARDS-1:0]                  request_valid;
  logic [SHARDS-1:0][REQ_W-1:0]       request;
  logic [SHARDS-1:0]                  shard_verdict_valid;
  logic [SHARDS-1:0][1:0]             shard_verdict_lane;
  logic [SHARDS-1:0][VERDICT_W-1:0]   shard_verdict;
  logic [SHARDS-1:0]                  reply_valid;
  logic [SHARDS-1:0][63:0]            reply_data;
  logic [SHARDS-1:0]                  reply_ready;
  logic [SHARDS-1:0]                  record_valid;
  logic [SHARDS-1:0][63:0]            record_data;
  logic [SHARDS-1:0]                  record_ready;

  fpe_spine_drop u_drop0 (
    .grant(grant[0]),
    .lane_request(lane_request),
    .request_valid(request_valid[0]),
    .request(request[0])
  );

  fpe_spine_drop u_drop1 (
    .grant(grant[1]),
    .lane_request(lane_request),
    .request_valid(request_valid[1]),
    .request(request[1])
  );

  fpe_spine_drop u_drop2 (
    .grant(grant[2]),
    .lane_request(lane_request),
    .request_valid(request_valid[2]),
    .request(request[2])
  );

  fpe_spine_drop u_drop3 (
    .grant(grant[3]),
    .lane_request(lane_request),
    .request_valid(request_valid[3]),
    .request(request[3])
  );

  fpe_spine_drop u_drop4 (
    .grant(grant[4]),
    .lane_request(lane_request),
    .request_valid(request_valid[4]),
    .request(request[4])
  );

  fpe_spine_drop u_drop5 (
    .grant(grant[5]),
    .lane_request(lane_request),
    .request_valid(request_valid[5]),
    .request(request[5])
  );

  fpe_spine_drop u_drop6 (
    .grant(grant[6]),
    .lane_request(lane_request),
    .request_valid(request_valid[6]),
    .request(request[6])
  );

  fpe_spine_drop u_drop7 (
    .grant(grant[7]),
    .lane_request(lane_request),
    .request_valid(request_valid[7]),
    .request(request[7])
  );

  fpe_shard u_shard0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out(scan_out[0*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .shard_id(3'd0),
    .req_valid(request_valid[0]),
    .req_data(request[0]),
    .vrd_valid(shard_verdict_valid[0]),
    .vrd_lane(shard_verdict_lane[0]),
    .vrd_verdict(shard_verdict[0]),
    .rep_valid(reply_valid[0]),
    .rep_data(reply_data[0]),
    .rep_ready(reply_ready[0]),
    .rec_valid(record_valid[0]),
    .rec_data(record_data[0]),
    .rec_ready(record_ready[0]),
    .age_step(age_step),
    .host_down(host_down),
    .init_done(init_done[0])
  );

  fpe_shard u_shard1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out(scan_out[1*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .shard_id(3'd1),
    .req_valid(request_valid[1]),
    .req_data(request[1]),
    .vrd_valid(shard_verdict_valid[1]),
    .vrd_lane(shard_verdict_lane[1]),
    .vrd_verdict(shard_verdict[1]),
    .rep_valid(reply_valid[1]),
    .rep_data(reply_data[1]),
    .rep_ready(reply_ready[1]),
    .rec_valid(record_valid[1]),
    .rec_data(record_data[1]),
    .rec_ready(record_ready[1]),
    .age_step(age_step),
    .host_down(host_down),
    .init_done(init_done[1])
  );

  fpe_shard u_shard2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out(scan_out[2*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .shard_id(3'd2),
    .req_valid(request_valid[2]),
    .req_data(request[2]),
    .vrd_valid(shard_verdict_valid[2]),
    .vrd_lane(shard_verdict_lane[2]),
    .vrd_verdict(shard_verdict[2]),
    .rep_valid(reply_valid[2]),
    .rep_data(reply_data[2]),
    .rep_ready(reply_ready[2]),
    .rec_valid(record_valid[2]),
    .rec_data(record_data[2]),
    .rec_ready(record_ready[2]),
    .age_step(age_step),
    .host_down(host_down),
    .init_done(init_done[2])
  );

  fpe_shard u_shard3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out(scan_out[3*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .shard_id(3'd3),
    .req_valid(request_valid[3]),
    .req_data(request[3]),
    .vrd_valid(shard_verdict_valid[3]),
    .vrd_lane(shard_verdict_lane[3]),
    .vrd_verdict(shard_verdict[3]),
    .rep_valid(reply_valid[3]),
    .rep_data(reply_data[3]),
    .rep_ready(reply_ready[3]),
    .rec_valid(record_valid[3]),
    .rec_data(record_data[3]),
    .rec_ready(record_ready[3]),
    .age_step(age_step),
    .host_down(host_down),
    .init_done(init_done[3])
  );

  fpe_shard u_shard4 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out(scan_out[4*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .shard_id(3'd4),
    .req_valid(request_valid[4]),
    .req_data(request[4]),
    .vrd_valid(shard_verdict_valid[4]),
    .vrd_lane(shard_verdict_lane[4]),
    .vrd_verdict(shard_verdict[4]),
    .rep_valid(reply_valid[4]),
    .rep_data(reply_data[4]),
    .rep_ready(reply_ready[4]),
    .rec_valid(record_valid[4]),
    .rec_data(record_data[4]),
    .rec_ready(record_ready[4]),
    .age_step(age_step),
    .host_down(host_down),
    .init_done(init_done[4])
  );

  fpe_shard u_shard5 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out(scan_out[5*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .shard_id(3'd5),
    .req_valid(request_valid[5]),
    .req_data(request[5]),
    .vrd_valid(shard_verdict_valid[5]),
    .vrd_lane(shard_verdict_lane[5]),
    .vrd_verdict(shard_verdict[5]),
    .rep_valid(reply_valid[5]),
    .rep_data(reply_data[5]),
    .rep_ready(reply_ready[5]),
    .rec_valid(record_valid[5]),
    .rec_data(record_data[5]),
    .rec_ready(record_ready[5]),
    .age_step(age_step),
    .host_down(host_down),
    .init_done(init_done[5])
  );

  fpe_shard u_shard6 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out(scan_out[6*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .shard_id(3'd6),
    .req_valid(request_valid[6]),
    .req_data(request[6]),
    .vrd_valid(shard_verdict_valid[6]),
    .vrd_lane(shard_verdict_lane[6]),
    .vrd_verdict(shard_verdict[6]),
    .rep_valid(reply_valid[6]),
    .rep_data(reply_data[6]),
    .rep_ready(reply_ready[6]),
    .rec_valid(record_valid[6]),
    .rec_data(record_data[6]),
    .rec_ready(record_ready[6]),
    .age_step(age_step),
    .host_down(host_down),
    .init_done(init_done[6])
  );

  fpe_shard u_shard7 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out(scan_out[7*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .shard_id(3'd7),
    .req_valid(request_valid[7]),
    .req_data(request[7]),
    .vrd_valid(shard_verdict_valid[7]),
    .vrd_lane(shard_verdict_lane[7]),
    .vrd_verdict(shard_verdict[7]),
    .rep_valid(reply_valid[7]),
    .rep_data(reply_data[7]),
    .rep_ready(reply_ready[7]),
    .rec_valid(record_valid[7]),
    .rec_data(record_data[7]),
    .rec_ready(record_ready[7]),
    .age_step(age_step),
    .host_down(host_down),
    .init_done(init_done[7])
  );

  // stages 11 and 12: verdict return
  fpe_verdict_return u_verdict_return (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .shard_valid(shard_verdict_valid),
    .shard_lane(shard_verdict_lane),
    .shard_verdict(shard_verdict),
    .verdict_valid(verdict_valid),
    .verdict(verdict)
  );

  // telemetry
  logic                           fifo_core_reset_n;
  logic                           fifo_host_reset_n;
  logic [$clog2(TLM_FIFO_DEPTH):0] fifo_used;
  logic                           fifo_write_valid;
  logic                           fifo_write_reply;
  logic [63:0]                    fifo_write_data;
  logic                           fifo_read_valid;

  assign fifo_core_reset_n = core_reset_n && host_reset_core_n;
  assign fifo_host_reset_n = host_reset_n && core_reset_host_n;

  fpe_tlm_merge u_merge (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .host_down(host_down),
    .reply_valid(reply_valid),
    .reply_data(reply_data),
    .reply_ready(reply_ready),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_ready(record_ready),
    .fifo_used(fifo_used),
    .write_valid(fifo_write_valid),
    .write_reply(fifo_write_reply),
    .write_data(fifo_write_data)
  );

  fpe_async_fifo u_fifo (
    .core_clock(core_clk),
    .core_reset_n(fifo_core_reset_n),
    .test_enable(scan_en),
    .write_valid(fifo_write_valid),
    .write_reply(fifo_write_reply),
    .write_data(fifo_write_data),
    .used(fifo_used),
    .credit_return(credit_return),
    .host_clock(host_clk),
    .host_reset_n(fifo_host_reset_n),
    .read_valid(fifo_read_valid),
    .read_ready(tlm_ready),
    .read_data(tlm_data)
  );

  assign tlm_valid = fifo_read_valid && host_reset_gate_n;

  // the top's own chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:SHARDS*SHARD_SCAN_CHAINS] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[TOP_SCAN_CHAINS-1:SHARDS*SHARD_SCAN_CHAINS];

endmodule
