// Two-clock FIFO of 128-bit flits, written in whole bursts of four by the core.
module trc_mem_fifo (
  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         write_valid,
  input  logic [1:0]   write_offset,
  input  logic [127:0] write_data,
  input  logic         write_commit,
  output logic         write_space,
  output logic         sink_reset,
  output logic         write_rollback,
  input  logic         read_clk,
  input  logic         read_reset,
  input  logic         read_enable,
  output logic [127:0] read_data,
  output logic [7:0]   read_count
);

  logic [6:0] write_address;
  logic [6:0] read_address;

  // A burst takes at least four cycles. The space flag lags a commit by two
  // cycles, so at most one committed burst is not yet counted when the next
  // opens, and the flag asks for two bursts.
  trc_fifo_pointers #(.RESERVE(8)) u_pointers (
    .write_clk      (write_clk),
    .write_reset    (write_reset),
    .write_valid    (write_valid),
    .write_offset   ({3'b000, write_offset}),
    .write_commit   (write_commit),
    .commit_size    (5'd4),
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

  // FLIT BITS 63:0
  trc_sram_128x64 u_ram_low (
    .write_clk     (write_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  // FLIT BITS 127:64
  trc_sram_128x64 u_ram_high (
    .write_clk     (write_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

endmodule
