// Reset synchronizer with asynchronous assert and synchronous release.
module trc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;

  // These two flops stay out of scan and are the only ones, with the clock
  // mux synchronizers, that take an asynchronous reset.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Test mode hands the pin straight to the domain
  assign reset = test_mode ? !reset_in_n : !second_stage_n;

endmodule
