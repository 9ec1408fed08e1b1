module fpe_tlm_merge
  import fpe_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset_n,
  input  logic                             test_enable,
  input  logic                             host_down,

  input  logic [SHARDS-1:0]                reply_valid,
  input  logic [SHARDS-1:0][63:0]          reply_data,
  output logic [SHARDS-1:0]                reply_ready,
  input  logic [SHARDS-1:0]                record_valid,
  input  logic [SHARDS-1:0][63:0]          record_data,
  output logic [SHARDS-1:0]                record_ready,

  input  logic [$clog2(TLM_FIFO_DEPTH):0]  fifo_used,
  output logic                             write_valid,
  output logic                             write_reply,
  output logic [63:0]                      write_data
);

  localparam int COLUMNS = SHARDS / 2;

  // one stage per column and channel
  logic [COLUMNS-1:0]       reply_chain_valid;
  logic [COLUMNS-1:0][63:0] reply_chain_data;
  logic [COLUMNS-1:0]       reply_chain_ready;
  logic [COLUMNS-1:0]       record_chain_valid;
  logic [COLUMNS-1:0][63:0] record_chain_data;
  logic [COLUMNS-1:0]       record_chain_ready;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int SOURCES = column == 0 ? 2 : 3;

    logic [SOURCES-1:0]       reply_in_valid;
    logic [SOURCES-1:0][63:0] reply_in_data;
    logic [SOURCES-1:0]       reply_in_ready;
    logic [SOURCES-1:0]       record_in_valid;
    logic [SOURCES-1:0][63:0] record_in_data;
    logic [SOURCES-1:0]       record_in_ready;

    assign reply_in_valid[1:0] = {reply_valid[column + COLUMNS], reply_valid[column]};
    assign reply_in_data[1:0] = {reply_data[column + COLUMNS], reply_data[column]};
    assign record_in_valid[1:0] = {record_valid[column + COLUMNS], record_valid[column]};
    assign record_in_data[1:0] = {record_data[column + COLUMNS], record_data[column]};
    assign reply_ready[column] = reply_in_ready[0];
    assign reply_ready[column + COLUMNS] = reply_in_ready[1];
    assign record_ready[column] = record_in_ready[0];
    assign record_ready[column + COLUMNS] = record_in_ready[1];

    if (column > 0) begin : g_west
      assign reply_in_valid[2] = reply_chain_valid[column - 1];
      assign reply_in_data[2] = reply_chain_data[column - 1];
      assign reply_chain_ready[column - 1] = reply_in_ready[2];
      assign record_in_valid[2] = record_chain_valid[column - 1];
      assign record_in_data[2] = record_chain_data[column - 1];
      assign record_chain_ready[column - 1] = record_in_ready[2];
    end

    fpe_merge_stage #(
      .SOURCES(SOURCES),
      .WIDTH(64),
      .SECOND_ENTRY(column != COLUMNS - 1)
    ) u_reply (
      .clock(clock),
      .reset_n(reset_n),
      .test_enable(test_enable),
      .source_valid(reply_in_valid),
      .source_data(reply_in_data),
      .source_ready(reply_in_ready),
      .valid(reply_chain_valid[column]),
      .data(reply_chain_data[column]),
      .ready(reply_chain_ready[column])
    );

    fpe_merge_stage #(
      .SOURCES(SOURCES),
      .WIDTH(64)
    ) u_record (
      .clock(clock),
      .reset_n(reset_n),
      .test_enable(test_enable),
      .source_valid(record_in_valid),
      .source_data(record_in_data),
      .source_ready(record_in_ready),
      .valid(record_chain_valid[column]),
      .data(record_chain_data[column]),
      .ready(record_chain_ready[column])
    );
  end

  // FIFO write: replies first and never held, records only below their share
  logic reply_last;
  logic record_last;
  logic record_room;

  assign reply_last = reply_chain_valid[COLUMNS-1];
  assign record_last = record_chain_valid[COLUMNS-1];
  assign record_room = fifo_used < ($clog2(TLM_FIFO_DEPTH) + 1)'(TLM_RECORD_SLOTS);

  assign reply_chain_ready[COLUMNS-1] = 1'b1;
  assign record_chain_ready[COLUMNS-1] = !host_down && !reply_last && record_room;

  assign write_reply = reply_last;
  assign write_valid = reply_last ? !host_down : record_last && record_chain_ready[COLUMNS-1];
  assign write_data = reply_last ? reply_chain_data[COLUMNS-1] : record_chain_data[COLUMNS-1];

endmodule
