# SYNTHESIS
set top trc_top
set blackboxes {trc_port}
set blackbox_parameters {SOURCES}
set synth_period 1000

# FLOORPLAN
# Outline fixed at RTL freeze (um). The utilization below sized it.
set die_outline {389.304 186.048}
# Utilization counts top cells, SRAMs and port blocks over the core.
set utilization 52
set utilization_growth 12
set aspect 0.5
set core_margin 2.16
set top_layer M7
set pin_layers {M4 M5 M6}
set pin_pitch_tracks 2
set block_masters {trc_port}
set block_channel 12.0
set block_side_gap 4.32
set block_top_gap 2.16
set macro_halo 1.08
set sram_gap 14.04
set bank_channel 10.8

# Link pins are set above the port pins that they feed, so their spans cover the port row. The
# ports' scan pins join them, since from the west edge the far port's chain missed its budget.
set pin_plan {
  {north 0.46 0.54 {clk_dbg clk_aon link_rate_low}}
  {north 0.01 0.99 {link*_* scan_in?[4-9]? scan_in?1[01]? scan_out?[4-9]? scan_out?1[01]?}}
  {south 0.30 0.70 {axi_*}}
  {east 0.05 0.40 {tp_* clk_tp}}
  {east 0.55 0.99 {fab_out*}}
  {west 0.55 0.99 {fab_in*}}
  {west 0.05 0.50 {ring_* rst_* test_mode scan_* clk_fab clk_ring}}
}
set aligned_pins {link*_*}
set wide_pins {fab_in* fab_out*}
set wide_pin_layer M6

# PDN
set supply_pin_layer M9

# SCAN
set scan_chains 12

# PLACEMENT
# Clock wire capacitance (fF/um), fitted on the routed trees of run T9: on its final database the
# estimate at 0.125 put the core's registers 14 ps ahead of extraction (611.4 against 625.5 ps at
# SS), and each 0.001 moves them by 1.0 ps.
set clock_wire_capacitance 0.139
set place_density 0.62
# The test mode pin runs from the west edge to every test mux and port, and stayed unbuffered
# under its case analysis (2.5 ns slope at the east test mux).
set free_inputs {test_mode}
set place_padding 1
# Output gate of every test mux, in place of the NAND2x1 of the RTL.
set test_mux_output_cell NAND2x2_ASAP7_75t_R
# Register banks placed in the channel between two blocks, as the specification (Floorplan) fences
# them:
# instance prefix, the bus pin that sets each bit's height, and the blocks west and east.
set channel_registers {
  {u_fabric.first_stage fab_in u_port0 u_port1}
  {u_fabric.second_stage fab_out u_port2 u_port3}
}
# Clock roots placed at their pins: instance prefix, pin, offset from the pin (um). The core mux
# and the clk_aon test mux sit in the channel between the middle ports, below their pins, since
# the rows above the port row are taken by the link pin buffers.
set clock_root_sites {
  {u_clocks.u_clock_mux. clk_dbg 10 -14}
  {u_clocks.u_test_mux_aon. clk_aon 0 -14}
  {u_clocks.u_test_mux_fab. clk_fab 0 0}
  {u_clocks.u_test_mux_tp. clk_tp 0 0}
  {u_clocks.u_test_mux_ring. clk_ring 0 0}
}

# CLOCK TREE
# The top's trees span the die, so their buffers are SLVT, which are about a fifth faster.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set root_buffer BUFx12_ASAP7_75t_SL
# Leaf clusters. The top's registers lie sparser than the port's: clusters of 20 sinks within
# 40 um gave leaf nets of up to 106 um of routed wire and clock pins over the 60 ps slope limit at
# TT, while clusters of 12 sinks within 25 um keep the leaf wires short. Nets of more than
# leaf_register_limit registers are split (see flow/cts.tcl).
set cts_cluster_size 12
set cts_cluster_diameter 25
set leaf_register_limit 16
# Extracted hold at FF came out up to 24 ps below the flow's estimate in the port, so the top
# repairs with a wider margin.
set hold_margin 15
# Setup came out up to 5 ps worse extracted than the flow's estimate in the port.
set setup_margin 10
set clock_roots {
  clk_dbg u_clocks.u_clock_mux.u_test_mux.u_output_nand/Y
  clk_aon u_clocks.u_test_mux_aon.u_output_nand/Y
  clk_fab u_clocks.u_test_mux_fab.u_output_nand/Y
  clk_tp u_clocks.u_test_mux_tp.u_output_nand/Y
  clk_ring u_clocks.u_test_mux_ring.u_output_nand/Y
}
set root_delays {
  clk_dbg 600
  clk_aon 600
  clk_fab 600
  clk_tp 600
  clk_ring 600
}
# The chains sit ahead of the test muxes. Behind the muxes the shift mode would carry their whole
# length on scan_clk, and the early and late derates of 5% on that latency, which paths between
# roots share only up to the scan clock's input buffer, would leave hold misses of up to 100 ps
# between the roots. Round the chains, the shift latency falls by their length.
set root_delays_ahead 1
# Only the clk_dbg chain is built of inverter pairs, since only its half period equals the core
# muxes' 500 ps pulse floor. Paired INVx2 chains spread the early and late arrivals twice as far
# as the derates alone, and budgets that count from a reference register without common-path
# credit then lose setup and hold alike. The other chains are of delay buffers.
set root_paired_clocks {clk_dbg}
set core_insertion 600
# The clock mux's power-on reset flops sit on the clk_aon pin net, whose slope at TT would be
# about three times the 60 ps clock slew limit.
set pin_register_clocks {clk_aon}
set pin_register_buffer BUFx4_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_L
# The port feeds cross up to 300 um of the die.
set feed_buffer BUFx8_ASAP7_75t_SL
set delay_step 20
set repeater_distance 80

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed router (layers, share).
set route_adjustments {M2-M7 0.25}
# Layers of the clock trunks. M2 and M3 have about twice the resistance of M4 and M5 (46 and 36
# against 20 and 19 ohm per um in the kit's correlation), and the top's trunks run across the die.
# The global router keeps the range to clock nets that drive no register, so the leaf nets take
# the signal layers (see CLOCK TREE for their size).
set clock_layers M4-M7

# ECO
# Hold and setup margins of the ECO's repair (ps). The repair estimates the nets that it changes,
# and those without wires, from placement, while the rest keep their extracted parasitics; on the
# routed database that estimate came out up to 11 ps optimistic for hold on port 3's link inputs
# and up to 21 ps for setup into the interleaver. The margins cover those errors with about 3 ps
# left.
set eco_hold_margin 14
set eco_setup_margin 24
# Hold margin of the shift mode at block pins behind the top's input pins (ps; see flow/eco.tcl).
# At FF the top's analysis reads port 3's link inputs up to about 18 ps better than the flat
# analysis of both levels: the flat analysis counts the input budgets from a register about 14 ps
# earlier, since the ports' registers shift earlier than the top's at FF, and the port's model
# reads hold at its pins about 5 ps better than the flat paths behind them. 30 ps leaves about
# 10 ps over the widest gap.
set eco_input_block_hold_margin 30
# Early cell derate of the blocks in the shift sessions (see flow/eco.tcl), in place of the
# constraints' 0.95: the port model's clock-to-output arcs at FF in the shift mode stand up to
# about 5% after the port's earliest paths, and 0.95 times 0.946 is about 0.90.
set eco_shift_block_early_derate 0.90
# Slew margin of the ECO's design repair on extracted wires (%). Pins that the global route's
# repair had met on its estimate came out up to 5% over the limit extracted, and at a margin of 5%
# the ECO left a pin at the limit, so the ECO keeps 10%, as the global route's repair does.
set eco_slew_margin 10
set eco_hold_buffer HB1xp67_ASAP7_75t_L
# The root chains are trimmed on the extracted wires of the routed trees (see flow/eco.tcl).
set eco_root_trim 1
# Clocks whose port feeds follow the top's registers (flow/port_feeds.tcl): their chains are
# trimmed toward the mean of the ports' registers, not the insertion target (see flow/eco.tcl).
# Trimmed toward the target alone, a chain moves the top's registers against the ports' by up to
# a step (about 16 ps at SS for a pair of the clk_dbg chain), and the flat analysis then counts the
# input budgets from a register that much later than the top's own reference.
set eco_trim_port_clocks {clk_dbg clk_ring}
# Setup slack that an endpoint keeps for one more hold buffer (ps), about twice the buffer's delay
# at SS.
set eco_hold_buffer_room 60
# Buffers for hold at block pins where the full mode's setup bounds it (see flow/eco.tcl), in
# order of their delay at SS.
set eco_block_hold_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L}
# Full-mode setup slack (ps) under which a block pin's hold in the low sessions goes to those
# buffers and not to the hold repair: the repair's largest buffer (HB4xp67) takes about 120 ps at
# SS, and the full mode keeps eco_setup_margin.
set eco_block_guard_slack 150
# FINISH
# Cells that the finish stage swaps by name to another threshold voltage of the same footprint,
# which keeps pins and wires (see flow/finish.tcl): name, new master. The flat analysis of both
# levels reads the link_valid paths into port 0 about 5 ps worse than the top's analysis with the
# port's model, on hold at FF in the low mode and on setup at SS in the full mode, and leaves them
# a window of a few ps that the top's ECO does not see. The two SLVT buffers between link0_valid
# and the port's pin take RVT, which the flat analysis of T26's final database (same parasitics,
# cells swapped in the timer) read at +0.8 ps of hold in low and +0.3 ps of setup in full, against
# -4.4 and +17.7 ps with both in SLVT. Of the single swaps and resizes of either buffer it tried,
# none held both at or above zero.
set finish_vt_swaps {
  input5323 BUFx6f_ASAP7_75t_R
  hold11356 BUFx6f_ASAP7_75t_R
}
