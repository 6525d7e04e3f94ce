include = "signoff/trc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/trc_top/1_synth.v"
odb = "build/trc_top/6_final.odb"
gds = "build/trc_top/6_final.gds"

[[mode]]
name = "full"
sdc = ["sdc/trc_top.full.sdc"]

[[mode]]
name = "low"
sdc = ["sdc/trc_top.low.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "trc_port"
lef = "build/trc_port/trc_port.lef"
gds = "build/trc_port/6_final.gds"
lib = { slow = "build/trc_port/trc_port.full.SS.lib", typical = "build/trc_port/trc_port.full.TT.lib", fast = "build/trc_port/trc_port.full.FF.lib" }

# PORT BUDGETS
# The specification's budgets are in the locked limits; these add the test
# pins, the shift mode and the drivers and loads.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["full"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["low"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["full"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["low"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "tp_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SCAN
# Chains are stitched by the flow after global placement, so the scan outputs are new drivers in
# the layout and functional checks hold the scan enable at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "scan chains are stitched after global placement by the project's own script"

[[allow]]
what = "latch"
names = ["scan_lockup_3_1"]
reason = "lock-up latch of chain 3 between the clk_ring and clk_aon flops"
