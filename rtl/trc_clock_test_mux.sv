// Static clock select between a functional clock and the scan clock.
module trc_clock_test_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;
  logic functional_n;
  logic scan_n;

  INVx2_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // NAND-NAND select, both clock legs through matched cells
  NAND2x1_ASAP7_75t_R u_functional_nand (
    .A (clk),
    .B (test_mode_n),
    .Y (functional_n)
  );

  NAND2x1_ASAP7_75t_R u_scan_nand (
    .A (scan_clk),
    .B (test_mode),
    .Y (scan_n)
  );

  NAND2x1_ASAP7_75t_R u_output_nand (
    .A (functional_n),
    .B (scan_n),
    .Y (clk_out)
  );

endmodule
