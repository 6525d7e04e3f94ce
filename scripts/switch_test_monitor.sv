// Pulse width monitor on the five clock mux outputs, bound into trc_top.
`timescale 1ns/1ps

module switch_test_monitor #(
  parameter string NAME0 = "top",
  parameter string NAME1 = "port0",
  parameter string NAME2 = "port1",
  parameter string NAME3 = "port2",
  parameter string NAME4 = "port3"
) (
  input logic       clk_dbg,
  input logic       clk_aon,
  input logic [4:0] mux_clk     // top mux, then ports 0 to 3
);

  localparam real FLOOR_PS = 500.0;
  localparam real LOW_RATE_PS = 1500.0;   // a high phase longer than this is clk_aon

  // PHASES AT THE MUX OUTPUTS
  realtime last_edge [5];
  bit      started [5];
  real     shortest_high [5];
  real     shortest_low [5];
  realtime shortest_high_at [5];
  realtime shortest_low_at [5];
  int      edges [5];
  int      unknown_values [5];
  int      rate_changes [5];
  bit      on_aon [5];
  bit      rate_known [5];

  initial
    for (int i = 0; i < 5; i++) begin
      started[i] = 0;
      shortest_high[i] = 1.0e9;
      shortest_low[i] = 1.0e9;
      edges[i] = 0;
      unknown_values[i] = 0;
      rate_changes[i] = 0;
      rate_known[i] = 0;
    end

  function automatic void phase_end(int i, logic value);
    real width = ($realtime - last_edge[i]) * 1000.0;
    if (value === 1'b1 || value === 1'b0)
      edges[i]++;
    else
      unknown_values[i]++;
    if (started[i]) begin
      if (value === 1'b1) begin
        if (width < shortest_low[i]) begin
          shortest_low[i] = width;
          shortest_low_at[i] = last_edge[i];
        end
      end else begin
        if (width < shortest_high[i]) begin
          shortest_high[i] = width;
          shortest_high_at[i] = last_edge[i];
        end
        if (rate_known[i] && on_aon[i] != (width > LOW_RATE_PS))
          rate_changes[i]++;
        on_aon[i] = width > LOW_RATE_PS;
        rate_known[i] = 1;
      end
    end
    started[i] = value === 1'b1 || value === 1'b0;
    last_edge[i] = $realtime;
  endfunction

  always @(mux_clk[0]) phase_end(0, mux_clk[0]);
  always @(mux_clk[1]) phase_end(1, mux_clk[1]);
  always @(mux_clk[2]) phase_end(2, mux_clk[2]);
  always @(mux_clk[3]) phase_end(3, mux_clk[3]);
  always @(mux_clk[4]) phase_end(4, mux_clk[4]);

  // INPUT CLOCKS
  realtime dbg_rise;
  realtime aon_rise;
  real     dbg_period_ps = 1.0e9;
  real     aon_period_ps = 1.0e9;
  real     aon_phase_ps = -1.0;
  bit      dbg_seen = 0;
  bit      aon_seen = 0;

  always @(posedge clk_dbg) begin
    if (dbg_seen && ($realtime - dbg_rise) * 1000.0 < dbg_period_ps)
      dbg_period_ps = ($realtime - dbg_rise) * 1000.0;
    dbg_seen = 1;
    dbg_rise = $realtime;
  end

  always @(posedge clk_aon) begin
    if (aon_seen && ($realtime - aon_rise) * 1000.0 < aon_period_ps)
      aon_period_ps = ($realtime - aon_rise) * 1000.0;
    if (dbg_seen && aon_phase_ps < 0.0)
      aon_phase_ps = ($realtime - dbg_rise) * 1000.0;
    aon_seen = 1;
    aon_rise = $realtime;
  end

  // VERDICT
  final begin
    real expected_dbg_ps;
    real expected_aon_ps;
    real worst_high = 1.0e9;
    real worst_low = 1.0e9;
    int  fewest_changes = 1 << 30;
    int  failures = 0;
    string names [5] = '{NAME0, NAME1, NAME2, NAME3, NAME4};

    if (!$value$plusargs("switch_clk_dbg_ps=%f", expected_dbg_ps) ||
        !$value$plusargs("switch_clk_aon_ps=%f", expected_aon_ps)) begin
      $display("pulse monitor: the expected clock periods were not given");
      expected_dbg_ps = -1.0;
      expected_aon_ps = -1.0;
      failures++;
    end
    $display("input clocks: clk_dbg %0.0f ps, clk_aon %0.0f ps, clk_aon rises %0.0f ps after clk_dbg",
             dbg_period_ps, aon_period_ps, aon_phase_ps);
    if (dbg_period_ps < expected_dbg_ps - 1.0 || dbg_period_ps > expected_dbg_ps + 1.0 ||
        aon_period_ps < expected_aon_ps - 1.0 || aon_period_ps > expected_aon_ps + 1.0) begin
      $display("pulse monitor: input periods differ from %0.0f ps and %0.0f ps", expected_dbg_ps,
               expected_aon_ps);
      failures++;
    end
    if (aon_phase_ps <= 0.0) begin
      $display("pulse monitor: clk_aon and clk_dbg rise together");
      failures++;
    end

    for (int i = 0; i < 5; i++) begin
      $display("mux %s: %0d edges, %0d rate changes, shortest high %0.0f ps at %0.3f ns, shortest low %0.0f ps at %0.3f ns",
               names[i], edges[i], rate_changes[i], shortest_high[i], shortest_high_at[i],
               shortest_low[i], shortest_low_at[i]);
      if (unknown_values[i] != 0) begin
        $display("pulse monitor: %s took an unknown value %0d times", names[i], unknown_values[i]);
        failures++;
      end
      if (edges[i] < 100) begin
        $display("pulse monitor: %s has too few edges to judge", names[i]);
        failures++;
      end
      if (shortest_high[i] < worst_high)
        worst_high = shortest_high[i];
      if (shortest_low[i] < worst_low)
        worst_low = shortest_low[i];
      if (rate_changes[i] < fewest_changes)
        fewest_changes = rate_changes[i];
    end
    if (worst_high < FLOOR_PS || worst_low < FLOOR_PS)
      failures++;
    if (failures == 0)
      $display("PULSES PASS: shortest high %0.0f ps, shortest low %0.0f ps, floor %0.0f ps, at least %0d rate changes at every mux",
               worst_high, worst_low, FLOOR_PS, fewest_changes);
    else
      $display("PULSES FAIL: shortest high %0.0f ps, shortest low %0.0f ps, floor %0.0f ps, %0d failures",
               worst_high, worst_low, FLOOR_PS, failures);
  end

endmodule
