// Two register stages on the fabric bus that crosses the block.
module trc_fabric_pipe (
  input  logic         clk,
  input  logic [287:0] fab_in,
  output logic [287:0] fab_out
);

  logic [287:0] first_stage;    // between u_port0 and u_port1
  logic [287:0] second_stage;   // between u_port2 and u_port3

  always_ff @(posedge clk) begin
    first_stage <= fab_in;
    second_stage <= first_stage;
  end

  assign fab_out = second_stage;

endmodule
