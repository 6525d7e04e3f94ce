// Two-clock FIFO of 64-bit trace words, written in whole frames by the core.
module trc_trace_fifo (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_valid,
  input  logic [4:0]  write_offset,
  input  logic [63:0] write_data,
  input  logic        write_commit,
  input  logic [4:0]  commit_size,
  output logic        write_space,
  output logic        sink_reset,
  output logic        write_rollback,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_enable,
  output logic [63:0] read_data,
  output logic [7:0]  read_count
);

  logic [6:0] write_address;
  logic [6:0] read_address;

  // A frame holds at most 20 words and takes at least four cycles. The space
  // flag lags a commit by two cycles, so at most one committed frame is not
  // yet counted when the next opens, and the flag asks for two frames.
  trc_fifo_pointers #(.RESERVE(40)) u_pointers (
    .write_clk      (write_clk),
    .write_reset    (write_reset),
    .write_valid    (write_valid),
    .write_offset   (write_offset),
    .write_commit   (write_commit),
    .commit_size    (commit_size),
    .write_address  (write_address),
    .write_space    (write_space),
    .sink_reset     (sink_reset),
    .write_rollback (write_rollback),
    .read_clk       (read_clk),
    .read_reset     (read_reset),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_count     (read_count)
  );

  trc_sram_128x64 u_ram (
    .write_clk     (write_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
