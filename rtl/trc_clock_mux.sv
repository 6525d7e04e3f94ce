// Glitch-free select of clk_dbg or clk_aon, with the scan clock behind it.
module trc_clock_mux (
  input  logic clk_dbg,
  input  logic clk_aon,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic power_on_n,
  input  logic dbg_enable,   // clk_aon domain, from the rate controller
  input  logic aon_enable,   // clk_aon domain, from the rate controller
  output logic clk_out,
  output logic dbg_active,   // clk_dbg domain
  output logic aon_active    // clk_aon domain
);

  // CLOCK FEED

  logic dbg_feed_n;
  logic dbg_feed;
  logic aon_feed_n;
  logic aon_feed;

  // Each input passes a pair of inverters, whose rise and fall delays nearly
  // cancel. The first is one size down on purpose: its rise then trails its
  // fall by more than the second's does, which lengthens the high phase by
  // about what the clock gate takes from it at the slow corner.
  INVx1_ASAP7_75t_R u_dbg_feed_first (
    .A (clk_dbg),
    .Y (dbg_feed_n)
  );

  INVx2_ASAP7_75t_R u_dbg_feed_second (
    .A (dbg_feed_n),
    .Y (dbg_feed)
  );

  INVx1_ASAP7_75t_R u_aon_feed_first (
    .A (clk_aon),
    .Y (aon_feed_n)
  );

  INVx2_ASAP7_75t_R u_aon_feed_second (
    .A (aon_feed_n),
    .Y (aon_feed)
  );

  // DEBUG SIDE

  logic dbg_sync_first;
  logic dbg_sync_second;
  logic dbg_open;
  logic dbg_gated;

  // Synchronizer and state flops are reset asynchronously at power-on, so the
  // debug gate is closed even while clk_dbg is stopped. They stay out of scan.
  always_ff @(posedge dbg_feed or negedge power_on_n) begin
    if (!power_on_n) begin
      dbg_sync_first <= 1'b0;
      dbg_sync_second <= 1'b0;
      dbg_open <= 1'b0;
    end else begin
      dbg_sync_first <= dbg_enable;
      dbg_sync_second <= dbg_sync_first;
      dbg_open <= dbg_sync_second;
    end
  end

  // The gate latch follows dbg_sync_second in the low phase before the edge
  // at which dbg_open takes it, so dbg_open changes only after the gate has.
  trc_clock_gate u_dbg_gate (
    .clk         (dbg_feed),
    .enable      (dbg_sync_second),
    .test_enable (1'b0),
    .gated_clk   (dbg_gated)
  );

  // ALWAYS-ON SIDE

  logic aon_sync_first;
  logic aon_sync_second;
  logic aon_open;
  logic aon_gated;

  // Power-on opens this side
  always_ff @(posedge aon_feed or negedge power_on_n) begin
    if (!power_on_n) begin
      aon_sync_first <= 1'b1;
      aon_sync_second <= 1'b1;
      aon_open <= 1'b1;
    end else begin
      aon_sync_first <= aon_enable;
      aon_sync_second <= aon_sync_first;
      aon_open <= aon_sync_second;
    end
  end

  trc_clock_gate u_aon_gate (
    .clk         (aon_feed),
    .enable      (aon_sync_second),
    .test_enable (1'b0),
    .gated_clk   (aon_gated)
  );

  // OUTPUT STAGE

  logic dbg_gated_n;
  logic aon_gated_n;
  logic merged_clk;

  // The output inverters are NAND2 gates with both inputs on the gated clock.
  // A NAND2 rises slower than it falls, so an edge that passed three of them
  // came out with a short high phase; with this fourth one they pair off.
  NAND2x1_ASAP7_75t_R u_dbg_output_nand (
    .A (dbg_gated),
    .B (dbg_gated),
    .Y (dbg_gated_n)
  );

  NAND2x1_ASAP7_75t_R u_aon_output_nand (
    .A (aon_gated),
    .B (aon_gated),
    .Y (aon_gated_n)
  );

  NAND2x2_ASAP7_75t_R u_merge_nand (
    .A (dbg_gated_n),
    .B (aon_gated_n),
    .Y (merged_clk)
  );

  trc_clock_test_mux u_test_mux (
    .clk       (merged_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

  assign dbg_active = dbg_open;
  assign aon_active = aon_open;

endmodule
