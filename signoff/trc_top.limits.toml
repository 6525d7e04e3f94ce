kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the 16,000-cell estimate of the top level

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% per rail (each port holds 0.5%)

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_256x32 = 2.0
fakeregfile_128x64 = 4.0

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
name = "clk_fab"
modes = ["full", "low", "shift"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "clk_tp"
modes = ["full", "low", "shift"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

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

[[timing.port]]
name = "link*"
modes = ["full"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "link*"
modes = ["low"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "axi_*"
modes = ["full", "low"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "tp_*"
modes = ["full", "low"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ring_*"
modes = ["full", "low"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "fab_*"
modes = ["full", "low"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[goal]]
figure = "bench_egress_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_port_flits_per_kcycle"
min = 500

# Outline fixed at RTL freeze: 389.304 x 186.048 um, 52% utilization
[[goal]]
figure = "die_area_um2"
min = 72429.1
max = 72429.3
