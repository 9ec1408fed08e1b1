module fpe_shard_cfg
  import fpe_pkg::*;
#(
  parameter int POLICY_CLASSES = 16
) (
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic [2:0]                shard_id,
  input  logic                      host_down,

  input  logic                      request_valid_s3,
  input  logic [REQ_W-1:0]          request_s3,
  output logic [CLASS_W-1:0]        policy_class_s3,
  output logic                      policy_write_s3,
  output logic [POLICY_W-1:0]       policy_write_entry_s3,
  input  logic [POLICY_W-1:0]       policy_entry_s4,

  input  logic                      lookup_s10,
  input  logic [VERDICT_W-1:0]      verdict_s10,

  input  logic                      record_valid,
  input  logic                      record_evict,
  input  logic [1:0]                record_way,
  input  logic [INDEX_W-1:0]        record_index,
  input  logic [TAG_W-1:0]          record_tag,
  output logic                      record_ready,
  input  logic                      request_dropped,

  output logic [THRESHOLD_W-1:0]    threshold,
  output logic [EPOCH_CYCLES_W-1:0] epoch_cycles,
  output logic                      epoch_restart,

  output logic                      rep_valid,
  output logic [63:0]               rep_data,
  input  logic                      rep_ready,

  output logic                      rec_valid,
  output logic [63:0]               rec_data,
  input  logic                      rec_ready
);

  // stage 3: decode
  logic                config_s3;
  logic                execute_s3;
  logic [3:0]          opcode_s3;
  logic [15:0]         address_s3;
  logic [15:0]         identifier_s3;
  logic [POLICY_W-1:0] write_data_s3;
  logic                class_in_range;
  logic                address_valid;

  assign config_s3 = request_valid_s3 && request_s3[REQ_CONFIG_BIT];
  assign execute_s3 = config_s3 && !request_s3[REQ_REFUSED_BIT];
  assign opcode_s3 = request_s3[REQ_OPCODE_LSB +: 4];
  assign address_s3 = request_s3[REQ_ADDR_LSB +: 16];
  assign identifier_s3 = request_s3[REQ_ID_LSB +: 16];
  assign write_data_s3 = request_s3[REQ_DATA_LSB +: POLICY_W];
  assign class_in_range = address_s3[CLASS_W-1:0] < CLASS_W'(POLICY_CLASSES);

  always_comb begin
    case (opcode_s3)
      OP_WRITE_POLICY: address_valid = address_s3[15:CLASS_W] == '0 && class_in_range;
      OP_READ_POLICY: address_valid = address_s3[15:CLASS_W + 1] == '0 && class_in_range;
      OP_WRITE_PARAM: address_valid = address_s3[15:1] == '0;
      OP_READ_PARAM: address_valid = address_s3[15:1] == '0;
      OP_READ_COUNTER: address_valid = address_s3 < 16'(SHARD_COUNTERS);
      default: address_valid = 1'b0;
    endcase
  end

  assign policy_class_s3 = config_s3 ? address_s3[CLASS_W-1:0] : request_s3[REQ_CLASS_LSB +: CLASS_W];
  assign policy_write_s3 = execute_s3 && address_valid && opcode_s3 == OP_WRITE_POLICY;
  assign policy_write_entry_s3 = write_data_s3;

  // executed descriptors, stages 4 to 10
  typedef struct packed {
    logic        error;
    logic [3:0]  opcode;
    logic [15:0] identifier;
    logic [3:0]  address;
    logic [31:0] data;
  } config_t;

  logic [10:4] execute;
  config_t     descriptor_s3;
  config_t     config_pipe [4:10];
  logic        upper_half_s4;

  assign descriptor_s3 = {!address_valid, opcode_s3, identifier_s3, address_s3[3:0], write_data_s3[31:0]};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      execute <= '0;
    end else begin
      execute <= {execute[9:4], execute_s3};
    end
  end

  always_ff @(posedge clock) begin
    config_pipe[4] <= descriptor_s3;
    upper_half_s4 <= address_s3[CLASS_W];
  end

  // stage 4: policy entry half for a read
  config_t config_s4;

  always_comb begin
    config_s4 = config_pipe[4];
    if (config_s4.opcode == OP_READ_POLICY) begin
      config_s4.data = upper_half_s4 ? 32'(policy_entry_s4[POLICY_W-1:32]) : policy_entry_s4[31:0];
    end
  end

  always_ff @(posedge clock) begin
    config_pipe[5] <= config_s4;
    for (int stage = 6; stage <= 10; stage++) begin
      config_pipe[stage] <= config_pipe[stage - 1];
    end
  end

  // stage 9: parameter writes
  // the identifier waits for the reply
  /* verilator lint_off UNUSEDSIGNAL */
  config_t config_s9;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    param_write_s9;

  assign config_s9 = config_pipe[9];
  assign param_write_s9 = execute[9] && !config_s9.error && config_s9.opcode == OP_WRITE_PARAM;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      threshold <= THRESHOLD_W'(64);
      epoch_cycles <= EPOCH_CYCLES_W'(65536);
      epoch_restart <= 1'b0;
    end else begin
      epoch_restart <= 1'b0;
      if (param_write_s9 && config_s9.address[0] == 1'b0) begin
        threshold <= config_s9.data[THRESHOLD_W-1:0];
      end
      if (param_write_s9 && config_s9.address[0] == 1'b1) begin
        epoch_cycles <= config_s9.data[EPOCH_CYCLES_W-1:0];
        epoch_restart <= 1'b1;
      end
    end
  end

  // counters
  logic [COUNTER_W-1:0] counters [SHARD_COUNTERS];
  logic [SHARD_COUNTERS-1:0] count;
  logic                      record_accept;
  logic                      record_drop;

  assign count[0] = lookup_s10;
  assign count[1] = lookup_s10 && verdict_s10[V_HIT];
  assign count[2] = lookup_s10 && verdict_s10[V_PASS];
  assign count[3] = lookup_s10 && verdict_s10[V_MARK];
  assign count[4] = lookup_s10 && verdict_s10[V_DROP];
  assign count[5] = record_valid && record_ready && !record_evict;
  assign count[6] = record_valid && record_ready && record_evict;
  assign count[7] = request_dropped;
  assign count[8] = record_drop;

  always_ff @(posedge clock) begin
    for (int counter = 0; counter < SHARD_COUNTERS; counter++) begin
      if (!reset_n) begin
        counters[counter] <= '0;
      end else if (count[counter]) begin
        counters[counter] <= counters[counter] + COUNTER_W'(1);
      end
    end
  end

  // stage 10: reply
  config_t     reply_s10;
  logic [31:0] reply_data;

  always_comb begin
    reply_data = '0;
    if (!reply_s10.error) begin
      case (reply_s10.opcode)
        OP_READ_POLICY: reply_data = reply_s10.data;
        OP_READ_PARAM: reply_data = reply_s10.address[0] ? 32'(epoch_cycles) : 32'(threshold);
        OP_READ_COUNTER: reply_data = counters[reply_s10.address];
        default: reply_data = '0;
      endcase
    end
  end

  assign reply_s10 = config_pipe[10];

  logic [63:0] reply_word;

  assign reply_word = {TLM_REPLY, shard_id, reply_s10.error, reply_s10.opcode, 4'd0, reply_s10.identifier, reply_data};

  // reply queue, one entry for each credit
  logic [63:0] reply_queue [REPLY_CREDITS];
  logic [2:0]  reply_count;
  logic        reply_push;
  logic        reply_pop;

  assign reply_push = execute[10];
  assign reply_pop = rep_valid && rep_ready;
  assign rep_valid = reply_count != '0;
  assign rep_data = reply_queue[0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reply_count <= '0;
    end else begin
      reply_count <= reply_count + 3'(reply_push) - 3'(reply_pop);
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < REPLY_CREDITS; entry++) begin
      if (reply_push && 3'(entry) == reply_count - 3'(reply_pop)) begin
        reply_queue[entry] <= reply_word;
      end else if (reply_pop && entry < REPLY_CREDITS - 1) begin
        reply_queue[entry] <= reply_queue[entry + 1];
      end
    end
  end

  // flow records, dropped and counted while the host is down
  localparam int RECORD_ENTRIES = 2;

  logic [63:0] record_queue [RECORD_ENTRIES];
  logic [1:0]  record_count;
  logic        record_pop;
  logic [63:0] record_word;

  assign record_ready = host_down || record_count != 2'(RECORD_ENTRIES);
  assign record_accept = record_valid && record_ready && !host_down;
  assign record_drop = record_valid && host_down;
  assign record_pop = rec_valid && rec_ready;
  assign rec_valid = record_count != '0;
  assign rec_data = record_queue[0];
  assign record_word = {record_evict ? TLM_EVICTED : TLM_INSERTED, shard_id, record_way, record_index, record_tag};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      record_count <= '0;
    end else begin
      record_count <= record_count + 2'(record_accept) - 2'(record_pop);
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < RECORD_ENTRIES; entry++) begin
      if (record_accept && 2'(entry) == record_count - 2'(record_pop)) begin
        record_queue[entry] <= record_word;
      end else if (record_pop && entry < RECORD_ENTRIES - 1) begin
        record_queue[entry] <= record_queue[entry + 1];
      end
    end
  end

  // checks
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!reply_push || reply_pop || reply_count != 3'(REPLY_CREDITS))
        else $error("reply without a free queue entry");
    end
  end

endmodule
