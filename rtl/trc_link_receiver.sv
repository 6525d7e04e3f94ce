// Link pin registers and header check of one port.
module trc_link_receiver #(
  parameter int SOURCES = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         accepting,
  input  logic         link_valid,
  input  logic [15:0]  link_header,
  input  logic [127:0] link_payload,
  output logic         flit_valid,
  output logic [5:0]   flit_source,
  output logic [1:0]   flit_class,
  output logic         flit_start,
  output logic         flit_end,
  output logic [5:0]   flit_sequence,
  output logic         flit_header_error,
  output logic [127:0] flit_payload
);

  // PIN REGISTERS

  logic [15:0] header;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
      header <= 16'd0;
    end else begin
      flit_valid <= link_valid & accepting;
      header <= link_header;
    end
  end

  // The payload is taken every cycle. The write buffer copies it in the next
  // cycle, before the following flit can arrive.
  always_ff @(posedge clk) begin
    flit_payload <= link_payload;
  end

  // HEADER FIELDS

  assign flit_source = header[5:0];
  assign flit_class = header[7:6];
  assign flit_start = header[8];
  assign flit_end = header[9];
  assign flit_sequence = header[15:10];
  assign flit_header_error = header[5:0] >= 6'(SOURCES);

endmodule
