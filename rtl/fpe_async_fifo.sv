module fpe_async_fifo
  import fpe_pkg::*;
(
  input  logic                    core_clock,
  input  logic                    core_reset_n,
  input  logic                    test_enable,
  input  logic                    write_valid,
  input  logic                    write_reply,
  input  logic [63:0]             write_data,
  output logic [$clog2(TLM_FIFO_DEPTH):0] used,
  output logic                    credit_return,

  input  logic                    host_clock,
  input  logic                    host_reset_n,
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [63:0]             read_data
);

  localparam int ADDRESS_W = $clog2(TLM_FIFO_DEPTH);
  localparam int POINTER_W = ADDRESS_W + 1;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] result;
    result[POINTER_W-1] = value[POINTER_W-1];
    for (int bit_index = POINTER_W - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // core side: words and the reply flag of each entry
  logic [TLM_FIFO_DEPTH-1:0][63:0] words;
  logic [TLM_FIFO_DEPTH-1:0]       reply_entry;
  logic [POINTER_W-1:0]            write_pointer;
  logic [POINTER_W-1:0]            write_gray;
  logic [POINTER_W-1:0]            read_gray;

  for (genvar address = 0; address < TLM_FIFO_DEPTH; address++) begin : g_entry
    logic        entry_clock;
    logic [63:0] word;
    logic        reply;

    fpe_clock_gate u_gate (
      .clock(core_clock),
      .enable(write_valid && write_pointer[ADDRESS_W-1:0] == ADDRESS_W'(address)),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_data;
      reply <= write_reply;
    end

    assign words[address] = word;
    assign reply_entry[address] = reply;
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // entries leave the core count one at a time as the read pointer returns,
  // and each reply among them gives its credit back
  logic [POINTER_W-1:0] read_gray_synced;
  logic [POINTER_W-1:0] released;
  logic                 releasing;

  fpe_sync #(
    .WIDTH(POINTER_W)
  ) u_read_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .source(read_gray),
    .synced(read_gray_synced)
  );

  assign releasing = released != from_gray(read_gray_synced);

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      released <= '0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= releasing && reply_entry[released[ADDRESS_W-1:0]];
      if (releasing) begin
        released <= released + 1'b1;
      end
    end
  end

  assign used = write_pointer - released;

  // checked from the first clearing edge, before which the power-up state is undefined
  bit cleared = 1'b0;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) cleared <= 1'b1;
  end

  no_overflow: assert property (@(posedge core_clock) disable iff (!core_reset_n || !cleared)
    !write_valid || used != POINTER_W'(TLM_FIFO_DEPTH));

  // host side: output register on the port
  // The pointer sent back moves when the host takes a word, not when the
  // word is loaded, because the credit of a reply returns only then.
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] taken_pointer;
  logic [POINTER_W-1:0] write_gray_synced;
  logic                 filled;
  logic                 load;
  logic                 taken;

  fpe_sync #(
    .WIDTH(POINTER_W)
  ) u_write_sync (
    .clock(host_clock),
    .reset_n(host_reset_n),
    .source(write_gray),
    .synced(write_gray_synced)
  );

  assign filled = to_gray(read_pointer) != write_gray_synced;
  assign load = filled && (!read_valid || read_ready);
  assign taken = read_valid && read_ready;

  always_ff @(posedge host_clock) begin
    if (!host_reset_n) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge host_clock) begin
    if (!host_reset_n) begin
      taken_pointer <= '0;
      read_gray <= '0;
    end else if (taken) begin
      taken_pointer <= taken_pointer + 1'b1;
      read_gray <= to_gray(taken_pointer + 1'b1);
    end
  end

  always_ff @(posedge host_clock) begin
    if (load) begin
      read_data <= words[read_pointer[ADDRESS_W-1:0]];
    end
  end

endmodule
