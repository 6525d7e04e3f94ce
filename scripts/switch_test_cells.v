// Flip-flop and clock gate models for Verilator, in place of the kit's.
`timescale 1ns/1ps

// The kit's sequential models clock their UDPs from the delayed copies of
// their $setuphold checks. Verilator leaves those undriven, so the kit's
// flip-flops never capture there. These models keep the function only.

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

// SETN wins when both are low, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

// SCAN FLOPS AND LOCK-UP LATCH
// The final netlists carry the scan twins of the flops and the lock-up latch of chain 3.
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(D or CLK) if (!CLK) Q = D;
endmodule

// The design repair may size the lock-up latch up (DLLx2 in the top of the clean run C1).
module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(D or CLK) if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(D or CLK) if (!CLK) Q = D;
endmodule
