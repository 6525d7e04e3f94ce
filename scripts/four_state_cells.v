// Clock gate model for Icarus, in place of the kit's ICGx1_ASAP7_75t_R.
`timescale 1ns/1ps

// The kit's model takes its clock and enable from the delayed copies of its
// $setuphold checks, which Icarus 12 leaves undriven, so every gated clock is
// X there. This model has the same latch and AND gate without timing checks.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // Transparent while CLK is low; an unknown CLK makes a changing enable unknown
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latched !== (ENA | SE)) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
