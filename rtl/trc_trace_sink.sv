// Trace port sink that drains the trace FIFO onto tp_data.
module trc_trace_sink (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  read_count,
  output logic        read_enable,
  input  logic [63:0] read_data,
  output logic [63:0] tp_data,
  output logic        tp_valid,
  input  logic        tp_ready
);

  trc_read_buffer #(.WIDTH(64)) u_buffer (
    .clk         (clk),
    .reset       (reset),
    .request     (read_count != 8'd0),
    .read_enable (read_enable),
    .read_data   (read_data),
    .out_valid   (tp_valid),
    .out_data    (tp_data),
    .out_ready   (tp_ready)
  );

endmodule
