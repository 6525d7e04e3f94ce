include = "signoff/trc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/trc_top/1_synth.v"
odb = "build/trc_top/6_final.odb"
gds = "build/trc_top/6_final.gds"

# Bump feed points of the Rhodolite-TRC specification, Power grid, written by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 22.560, 25.000], ["M9", 76.560, 25.000], ["M9", 124.560, 25.000], ["M9", 172.560, 25.000], ["M9", 226.560, 25.000], ["M9", 274.560, 25.000], ["M9", 322.560, 25.000], ["M9", 376.560, 25.000], ["M9", 22.560, 75.000], ["M9", 76.560, 75.000], ["M9", 124.560, 75.000], ["M9", 172.560, 75.000], ["M9", 226.560, 75.000], ["M9", 274.560, 75.000], ["M9", 322.560, 75.000], ["M9", 376.560, 75.000], ["M9", 22.560, 125.000], ["M9", 76.560, 125.000], ["M9", 124.560, 125.000], ["M9", 172.560, 125.000], ["M9", 226.560, 125.000], ["M9", 274.560, 125.000], ["M9", 322.560, 125.000], ["M9", 376.560, 125.000], ["M9", 22.560, 175.000], ["M9", 76.560, 175.000], ["M9", 124.560, 175.000], ["M9", 172.560, 175.000], ["M9", 226.560, 175.000], ["M9", 274.560, 175.000], ["M9", 322.560, 175.000], ["M9", 376.560, 175.000]]
sources.VSS = [["M9", 49.560, 25.000], ["M9", 97.560, 25.000], ["M9", 151.560, 25.000], ["M9", 199.560, 25.000], ["M9", 247.560, 25.000], ["M9", 301.560, 25.000], ["M9", 349.560, 25.000], ["M9", 49.560, 75.000], ["M9", 97.560, 75.000], ["M9", 151.560, 75.000], ["M9", 199.560, 75.000], ["M9", 247.560, 75.000], ["M9", 301.560, 75.000], ["M9", 349.560, 75.000], ["M9", 49.560, 125.000], ["M9", 97.560, 125.000], ["M9", 151.560, 125.000], ["M9", 199.560, 125.000], ["M9", 247.560, 125.000], ["M9", 301.560, 125.000], ["M9", 349.560, 125.000], ["M9", 49.560, 175.000], ["M9", 97.560, 175.000], ["M9", 151.560, 175.000], ["M9", 199.560, 175.000], ["M9", 247.560, 175.000], ["M9", 301.560, 175.000], ["M9", 349.560, 175.000]]

[[mode]]
name = "full"
sdc = ["sdc/trc_top.full.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "low"
sdc = ["sdc/trc_top.low.sdc"]
corners = ["SS_low", "FF_low"]

[[mode]]
name = "shift"
sdc = ["sdc/trc_top.shift.sdc"]
corners = ["SS_shift", "FF_shift"]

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
lib = { SS = "build/trc_port/trc_port.full.SS.lib", TT = "build/trc_port/trc_port.full.TT.lib", FF = "build/trc_port/trc_port.full.FF.lib", SS_low = "build/trc_port/trc_port.low.SS.lib", FF_low = "build/trc_port/trc_port.low.FF.lib", SS_shift = "build/trc_port/trc_port.shift.SS.lib", FF_shift = "build/trc_port/trc_port.shift.FF.lib" }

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

# The fabric and trace chains run on their own clocks, which the low mode does not stretch.
[[timing.port]]
name = "scan_in[1]"
modes = ["low"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in[2]"
modes = ["low"]
input_ns = [0.0, 0.8]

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
name = "scan_out[1]"
modes = ["low"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out[2]"
modes = ["low"]
output_ns = [0.0, 0.8]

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "bursts are 64-byte aligned, four beats of 16 bytes, INCR and full strobes, so these fields are tied"

# CROSSINGS
# Rate switch
[[crossing]]
scheme = "synchroniser"
from = ["u_rate_ctrl.mux_dbg_enable"]
to = ["u_clocks.u_clock_mux.dbg_sync_first"]
reason = "debug-side enable of the rate controller into the two-flop synchronizer of the top's clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_clock_mux.dbg_open", "u_port*.mux_dbg_active"]
to = ["u_rate_ctrl.g_active_sync[*].u_dbg_sync.first_stage"]
reason = "debug-side open flags of the five clock muxes into the rate controller's two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_seq.quiet", "u_rate_ctrl.switch_request", "u_rate_ctrl.rate_low", "u_regs.rate_register"]
reason = "rate switch handshake and the RATE register, each a level into a two-flop synchronizer of the receiving domain"

# Ring register bridges
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core_bridge.stable", "u_regs.u_core_bridge.read_request", "u_regs.u_core_bridge.read_acknowledge", "u_regs.u_fab_bridge.stable", "u_regs.u_fab_bridge.read_request", "u_regs.u_fab_bridge.read_acknowledge"]
reason = "stable flag and four-phase request and acknowledge of the ring register bridges, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.sink_register", "u_regs.flush_idle_register"]
to = ["u_regs.u_core_bridge.control_target"]
reason = "held SINK and FLUSH_IDLE registers, copied into the core only while the synchronized stable flag of the bridge is 1"

[[crossing]]
scheme = "qualified"
from = ["u_regs.buf_base_register", "u_regs.buf_size_register"]
to = ["u_regs.u_fab_bridge.control_target"]
reason = "held BUF_BASE and BUF_SIZE registers, copied into clk_fab only while the synchronized stable flag of the bridge is 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.restoring"]
to = ["u_axi.u_restore_sync.first_stage"]
reason = "flag of a ring reset whose defaults are not yet written, into the AXI4 master's two-flop synchronizer, which then stops new bursts until the memory FIFO is cleared"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core_bridge.status_captured", "u_regs.u_fab_bridge.status_captured"]
to = ["u_regs.u_node.ring_out"]
reason = "status words held while a bridge acknowledges, taken by the ring node only after the synchronized acknowledge"

# Two-clock FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_trace_fifo.u_pointers.clearing", "u_trace_fifo.u_pointers.sink_cleared", "u_mem_fifo.u_pointers.clearing", "u_mem_fifo.u_pointers.sink_cleared"]
reason = "clear request of a FIFO's read-side reset and its echo from the core side, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_trace_fifo.u_pointers.publish_gray", "u_mem_fifo.u_pointers.publish_gray"]
gated_by = ["u_trace_fifo.u_pointers.clearing", "u_mem_fifo.u_pointers.clearing"]
reason = "Gray write pointers, published one step a cycle and held at zero on the read side while it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_mem_fifo.u_pointers.sink_cleared", "u_mem_fifo.u_pointers.publish_gray"]
gated_by = ["u_axi.fifo_clear"]
reason = "the memory FIFO's read side is also reset by the AXI4 master's one-cycle clear after a ring reset, as by rst_fab_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_trace_fifo.u_pointers.read_gray", "u_trace_fifo.u_pointers.read_pointer[7]", "u_mem_fifo.u_pointers.read_gray", "u_mem_fifo.u_pointers.read_pointer[7]"]
gated_by = ["u_trace_fifo.u_pointers.u_clear_sync.second_stage", "u_mem_fifo.u_pointers.u_clear_sync.second_stage"]
reason = "Gray read pointers, cleared by the synchronized sink reset. The top bit of a Gray pointer equals the binary one, so synthesis keeps one flop for both in both FIFOs"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_port*.rst_core_n", "u_port*.rst_ring_n"]
reason = "reset pins of the ports, which reach only the reset synchronizers and the clock mux power-on inside each port and are checked at the port level"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_fab_n", "rst_tp_n"]
reason = "asynchronous assert into the reset synchronizers of each domain"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_reset_aon.second_stage_n"]
to = ["u_clocks.u_clock_mux.dbg_sync_first", "u_clocks.u_clock_mux.dbg_sync_second", "u_clocks.u_clock_mux.dbg_open"]
reason = "power-on reset of clk_aon clears the debug side of the top's clock mux asynchronously, and its release is harmless because the rate controller holds the debug enable at 0 until a switch"

# Port partitions
[[crossing]]
scheme = "other"
from = ["u_rate_ctrl.mux_dbg_enable"]
to = ["u_port*.mux_dbg_enable"]
reason = "debug-side enable into the two-flop synchronizer of each port's clock mux, which lies inside the port and is checked at the port level"

[[crossing]]
scheme = "other"
from = ["u_port*.cq_valid", "u_port*.cq_desc", "u_port*.cr_valid", "u_port*.cr_source", "u_port*.cr_overflows", "u_port*.cr_losses", "u_port*.pw_valid", "u_port*.pw_slot", "u_port*.pw_data", "u_port*.lw_valid", "u_port*.lw_slot", "u_port*.lw_data", "u_port*.dd_valid", "u_port*.dd_head", "u_port*.dd_count", "u_port*.drained"]
reason = "synchronous core path. The crossing search puts the top's core registers, behind the top's live clock mux, in a domain of their own and the port's pins on the clock that the port's model names, but the five muxes select the same clock from the same pins and switch only while the core is frozen (Rhodolite-TRC specification, Clocking and rate switch)"

[[crossing]]
scheme = "other"
from = ["u_bank*", "u_interleaver.pop_message_q", "u_interleaver.grant_class_q", "u_interleaver.pop_report_q", "u_rate_seq.hold_request"]
to = ["u_port*.release_valid", "u_port*.release_slot", "u_port*.refill_valid", "u_port*.refill_class", "u_port*.refill_entry", "u_port*.pw_accept", "u_port*.lw_accept", "u_port*.dd_accept", "u_port*.cq_pop", "u_port*.cq_pop_class", "u_port*.cr_pop", "u_port*.hold_request"]
reason = "synchronous core path. The crossing search puts the top's core registers, behind the top's live clock mux, in a domain of their own and the port's pins on the clock that the port's model names, but the five muxes select the same clock from the same pins and switch only while the core is frozen (Rhodolite-TRC specification, Clocking and rate switch)"

[[crossing]]
scheme = "other"
modes = ["low"]
from = ["link*_valid", "link*_header", "link*_payload", "scan_in[4]", "scan_in[6]", "scan_in[8]", "scan_in[10]", "u_port*.link_credit", "u_port*.link_hold", "u_port*.scan_out[0]"]
reason = "synchronous core path in low, where the link pins, the core scan pins and the port's core all run on clk_aon. Timing reads the port's low-mode model, which relates these pins to clk_aon, yet on run T7 the crossing search related them to clk_dbg, as the full-mode model does, and without this entry reported 600 crossings that no entry listed"

# CORNERS BY MODE
# The port's timing model differs by mode, since each mode selects the port's clocks inside it,
# and a macro's views go by corner. The low and shift modes are therefore timed at corners of
# their own, with the kit's libraries of the same corner and the port's model of that mode.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[corner]]
name = "SS_low"
role = "slow"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

[[corner]]
name = "FF_low"
role = "fast"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]

[[corner]]
name = "SS_shift"
role = "slow"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

[[corner]]
name = "FF_shift"
role = "fast"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]
