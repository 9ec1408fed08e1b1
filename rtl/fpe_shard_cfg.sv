module fpe_shard_cfg
  import fpe_pkg::*;
#(
  parameter int POLICY_CLASSES = 8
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

  // stage 4: reply entry, allocated in slot order
  localparam int POINTER_W = $clog2(REPLY_CREDITS);

  typedef struct packed {
    logic [POINTER_W-1:0] entry;
    logic                 write_param;
    logic                 read_param;
    logic                 read_counter;
    logic [3:0]           address;
  } slot_t;

  logic [10:4]          execute;
  logic                 error_s4;
  logic [3:0]           opcode_s4;
  logic [15:0]          identifier_s4;
  logic [3:0]           address_s4;
  logic                 upper_half_s4;
  logic [31:0]          write_data_s4;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      execute <= '0;
    end else begin
      execute <= {execute[9:4], execute_s3};
    end
  end

  always_ff @(posedge clock) begin
    error_s4 <= !address_valid;
    opcode_s4 <= opcode_s3;
    identifier_s4 <= identifier_s3;
    address_s4 <= address_s3[3:0];
    upper_half_s4 <= address_s3[CLASS_W];
    write_data_s4 <= write_data_s3[31:0];
  end

  logic [POINTER_W-1:0] tail;
  logic [31:0]          first_data;
  slot_t                slot_s4;

  always_comb begin
    first_data = '0;
    if (!error_s4 && opcode_s4 == OP_READ_POLICY) begin
      first_data = upper_half_s4 ? 32'(policy_entry_s4[POLICY_W-1:32]) : policy_entry_s4[31:0];
    end else if (!error_s4 && opcode_s4 == OP_WRITE_PARAM) begin
      first_data = write_data_s4;
    end
  end

  assign slot_s4 = {tail,
                    !error_s4 && opcode_s4 == OP_WRITE_PARAM,
                    !error_s4 && opcode_s4 == OP_READ_PARAM,
                    !error_s4 && opcode_s4 == OP_READ_COUNTER,
                    address_s4};

  slot_t [10:5] slot_pipe;

  always_ff @(posedge clock) begin
    slot_pipe[5] <= slot_s4;
    for (int stage = 6; stage <= 10; stage++) begin
      slot_pipe[stage] <= slot_pipe[stage - 1];
    end
  end

  // stage 9: parameter writes, with the data kept in the reply entry
  logic [31:0]               entry_data [REPLY_CREDITS];
  logic [EPOCH_CYCLES_W-1:0] param_data;
  logic                      param_write;

  assign param_data = entry_data[slot_pipe[9].entry][EPOCH_CYCLES_W-1:0];
  assign param_write = execute[9] && slot_pipe[9].write_param;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      threshold <= THRESHOLD_W'(64);
      epoch_cycles <= EPOCH_CYCLES_W'(65536);
      epoch_restart <= 1'b0;
    end else begin
      epoch_restart <= 1'b0;
      if (param_write && slot_pipe[9].address[0] == 1'b0) begin
        threshold <= param_data[THRESHOLD_W-1:0];
      end
      if (param_write && slot_pipe[9].address[0] == 1'b1) begin
        epoch_cycles <= param_data[EPOCH_CYCLES_W-1:0];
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

  // stage 10: reply data, after every earlier slot has counted
  slot_t       slot_s10;
  logic [31:0] last_data;

  assign slot_s10 = slot_pipe[10];

  always_comb begin
    if (slot_s10.read_counter) begin
      last_data = counters[slot_s10.address];
    end else if (slot_s10.read_param) begin
      last_data = slot_s10.address[0] ? 32'(epoch_cycles) : 32'(threshold);
    end else begin
      last_data = '0;
    end
  end

  // reply queue, one entry for each credit
  logic [20:0]              entry_head [REPLY_CREDITS];
  logic [REPLY_CREDITS-1:0] allocated;
  logic [REPLY_CREDITS-1:0] complete;
  logic [POINTER_W-1:0]     head;
  logic                     reply_pop;
  logic                     reply_load;
  logic                     data_write_s10;

  assign reply_pop = rep_valid && rep_ready;
  assign reply_load = complete[head] && (!rep_valid || rep_ready);
  assign data_write_s10 = slot_s10.read_counter || slot_s10.read_param || slot_s10.write_param;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      allocated <= '0;
      complete <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (execute[4]) begin
        allocated[tail] <= 1'b1;
        tail <= tail + 1'b1;
      end
      if (execute[10]) begin
        complete[slot_s10.entry] <= 1'b1;
      end
      if (reply_load) begin
        allocated[head] <= 1'b0;
        complete[head] <= 1'b0;
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < REPLY_CREDITS; entry++) begin
      if (execute[4] && tail == POINTER_W'(entry)) begin
        entry_head[entry] <= {error_s4, opcode_s4, identifier_s4};
        entry_data[entry] <= first_data;
      end else if (execute[10] && data_write_s10 && slot_s10.entry == POINTER_W'(entry)) begin
        entry_data[entry] <= last_data;
      end
    end
  end

  // The reply port is driven from its own register, because its output budget leaves no room for the
  // queue select.
  logic [20:0] head_fields;

  assign head_fields = entry_head[head];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rep_valid <= 1'b0;
    end else if (reply_load) begin
      rep_valid <= 1'b1;
    end else if (reply_pop) begin
      rep_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reply_load) begin
      rep_data <= {TLM_REPLY, shard_id, head_fields[20:16], 4'd0, head_fields[15:0], entry_data[head]};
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
      assert (!execute[4] || !allocated[tail])
        else $error("reply without a free queue entry");
      assert (!execute[10] || allocated[slot_s10.entry])
        else $error("reply completed in a free queue entry");
    end
  end

endmodule
