include = "signoff/trc_port.limits.toml"
design = "designs/trc_port.eco_trial.json"
patience = 2

[files]
synth = "build/eco_trial/trc_port/1_synth.v"
odb = "build/eco_trial/trc_port/6_final.odb"
gds = "build/eco_trial/trc_port/6_final.gds"

# A metal-only change: the base layers, fill included, the pins and the outline stay as released.
[frozen]
start = "build/trc_port/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["mux_dbg_enable", "mux_aon_enable"]
to = ["u_clock_mux.dbg_sync_first", "u_clock_mux.aon_sync_first"]
reason = "clock mux enables from the rate controller enter the two-flop synchronizer on each side of the clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core_bridge.stable", "u_regs.u_core_bridge.read_request", "u_regs.u_core_bridge.read_acknowledge"]
reason = "stable flag and four-phase request and acknowledge of the ring register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.report_enable_ring"]
to = ["u_regs.u_core_bridge.control_target"]
reason = "held control register, copied into the core only while the synchronized stable flag of the register bridge is 1"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core_bridge.status_captured"]
to = ["u_regs.u_node.ring_out"]
reason = "status word held while the register bridge acknowledges, taken by the ring node only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous assert into the reset synchronizers. Both pins low together also clear the clock mux flops, whose inputs hold their reset values while the rate controller is in power-on reset"

[[crossing]]
scheme = "other"
from = ["u_clock_mux.dbg_open"]
to = ["mux_dbg_active"]
reason = "debug-side open flag of the clock mux leaves through the pin to a two-flop synchronizer on clk_aon in the rate controller, which lies outside the port and is checked at the top level"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["refill_entry[23]", "refill_entry[24]", "refill_entry[25]", "refill_entry[26]", "refill_entry[27]", "refill_entry[28]", "refill_entry[29]", "refill_entry[30]", "refill_entry[31]"]
reason = "a refill needs only the descriptor of the link entry, because the bank controller follows next_slot itself and the port knows from its own chain count whether a successor exists"
