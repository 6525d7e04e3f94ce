include = "signoff/trc_port.limits.toml"
design = "designs/trc_port.json"
patience = 2

[files]
synth = "build/trc_port/1_synth.v"
odb = "build/trc_port/6_final.odb"
gds = "build/trc_port/6_final.gds"

[[mode]]
name = "full"
sdc = ["sdc/trc_port.full.sdc"]

[[mode]]
name = "low"
sdc = ["sdc/trc_port.low.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trc_port.shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and the registered boundary (Rhodolite-TRC
# constraints, Port level): link pins get the top's budget plus the top's pin
# buffer and wire, bank and queue signals share the period with the top.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "link_*"
modes = ["full", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "link_*"
modes = ["low"]
input_ns = [0.0, 1.85]
output_ns = [0.0, 1.85]

[[timing.port]]
name = "pw_*"
modes = ["full", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "pw_*"
modes = ["low"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "lw_*"
modes = ["full", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lw_*"
modes = ["low"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "dd_*"
modes = ["full", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "dd_*"
modes = ["low"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "cq_*"
modes = ["full"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cq_*"
modes = ["low"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "cq_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cr_*"
modes = ["full"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cr_*"
modes = ["low"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "cr_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "release_*"
modes = ["full"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "release_*"
modes = ["low"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "release_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "refill_*"
modes = ["full"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "refill_*"
modes = ["low"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "refill_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "hold_request"
modes = ["full"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "hold_request"
modes = ["low"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "hold_request"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "drained"
modes = ["full", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "drained"
modes = ["low"]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "port_id*"
modes = ["full", "shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "port_id*"
modes = ["low"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "mux_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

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

# MACROS OF THE BENCH
# The port is tested where it stands, so the bench holds the top's SRAMs.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# SCAN
# Chains are stitched by the flow after global placement, so the scan outputs are new drivers in
# the layout and functional checks hold the scan enable at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement by the project's own script"
