// Simulation model of the kit's 128x64 two-port register file.
module fakeregfile_128x64 (
  input             wclk,
  input             rclk,
  input      [6:0]  waddr_in,
  input      [6:0]  raddr_in,
  input             wen_in,
  input             ren_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The Liberty view times rdata_out from the rising edge of rclk, so the
  // word is registered here and holds while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
