// Scan flops and lock-up latch for the scan shift simulation, with a 10 ps output delay.
`timescale 1ns/1ps

// The kit's models switch in zero time, so a flop whose clock passes more buffers than its
// neighbour's takes the neighbour's new bit in the same edge. A small output delay lets every
// clock edge settle first, as in silicon with the tree's hold repair.

module SDFHx1_shift (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 !(SE ? SI : D);
endmodule

module SDFHx2_shift (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 !(SE ? SI : D);
endmodule

module SDFHx3_shift (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 !(SE ? SI : D);
endmodule

module SDFHx4_shift (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 !(SE ? SI : D);
endmodule

// LATCHES
// Transparent while CLK is low
module DLLx1_shift (output reg Q, input D, input CLK);
  always @(D or CLK) if (!CLK) Q <= #0.01 D;
endmodule

module DLLx2_shift (output reg Q, input D, input CLK);
  always @(D or CLK) if (!CLK) Q <= #0.01 D;
endmodule

module DLLx3_shift (output reg Q, input D, input CLK);
  always @(D or CLK) if (!CLK) Q <= #0.01 D;
endmodule
