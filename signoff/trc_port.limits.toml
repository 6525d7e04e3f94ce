kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the 20,000-cell estimate of one port

[limits]
ir_drop_pct = 0.5                  # the port's share of the 3% per rail (the top holds 2.5%)

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk_dbg"
modes = ["full", "low", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_aon"
modes = ["full", "low", "shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_ring"
modes = ["full", "low", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline fixed at RTL freeze: 85.080 x 75.072 um, 58% utilization
[[goal]]
figure = "die_area_um2"
min = 6387.0
max = 6387.2
