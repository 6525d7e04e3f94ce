// Clock roots and reset synchronizers of the top level.
module trc_top_clocks (
  input  logic clk_dbg,
  input  logic clk_aon,
  input  logic clk_fab,
  input  logic clk_tp,
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic rst_tp_n,
  input  logic rst_ring_n,
  input  logic mux_dbg_enable,      // from the rate controller
  input  logic mux_aon_enable,
  output logic mux_dbg_active,      // top mux, clk_dbg side
  output logic mux_aon_active,      // top mux, clk_aon side
  output logic clk_core,
  output logic clk_aon_root,
  output logic clk_fab_root,
  output logic clk_tp_root,
  output logic clk_ring_root,
  output logic core_reset,
  output logic fab_reset,
  output logic tp_reset,
  output logic ring_reset,
  output logic aon_reset,           // power-on, clk_aon domain
  output logic power_on_reset,      // power-on, clk_ring domain
  output logic core_power_on_reset  // power-on, core domain
);

  // POWER-ON

  logic power_on_n;

  // Power-on is both reset pins low together; either alone leaves the
  // clock selection and RATE as they are.
  assign power_on_n = rst_core_n || rst_ring_n;

  // CLOCK ROOTS

  trc_clock_test_mux u_test_mux_aon (
    .clk       (clk_aon),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_aon_root)
  );

  trc_clock_test_mux u_test_mux_fab (
    .clk       (clk_fab),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_fab_root)
  );

  trc_clock_test_mux u_test_mux_tp (
    .clk       (clk_tp),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_tp_root)
  );

  trc_clock_test_mux u_test_mux_ring (
    .clk       (clk_ring),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ring_root)
  );

  trc_clock_mux u_clock_mux (
    .clk_dbg    (clk_dbg),
    .clk_aon    (clk_aon),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .power_on_n (!aon_reset),
    .dbg_enable (mux_dbg_enable),
    .aon_enable (mux_aon_enable),
    .clk_out    (clk_core),
    .dbg_active (mux_dbg_active),
    .aon_active (mux_aon_active)
  );

  // RESET SYNCHRONIZERS

  trc_reset_sync u_reset_aon (
    .clk        (clk_aon_root),
    .reset_in_n (power_on_n),
    .test_mode  (test_mode),
    .reset      (aon_reset)
  );

  trc_reset_sync u_reset_power_on (
    .clk        (clk_ring_root),
    .reset_in_n (power_on_n),
    .test_mode  (test_mode),
    .reset      (power_on_reset)
  );

  // Power-on in the core domain, for the switch state of the rate sequencer
  trc_reset_sync u_reset_power_on_core (
    .clk        (clk_core),
    .reset_in_n (power_on_n),
    .test_mode  (test_mode),
    .reset      (core_power_on_reset)
  );

  trc_reset_sync u_reset_core (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  trc_reset_sync u_reset_fab (
    .clk        (clk_fab_root),
    .reset_in_n (rst_fab_n),
    .test_mode  (test_mode),
    .reset      (fab_reset)
  );

  trc_reset_sync u_reset_tp (
    .clk        (clk_tp_root),
    .reset_in_n (rst_tp_n),
    .test_mode  (test_mode),
    .reset      (tp_reset)
  );

  trc_reset_sync u_reset_ring (
    .clk        (clk_ring_root),
    .reset_in_n (rst_ring_n),
    .test_mode  (test_mode),
    .reset      (ring_reset)
  );

endmodule
