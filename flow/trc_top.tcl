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
# Leaf clusters. The top's registers lie sparser than the port's, and with clusters of 20 sinks
# within 40 um its leaf nets ran up to 106 um of routed wire: in C7 and C8 the 20 clock pins of
# clkbuf_leaf_57_clk_core_buffered_regs, over 35 by 4 um, saw up to 84.0 ps of slope at TT against
# the 60 ps limit, and those of clkbuf_leaf_45_clk_fab_root_buffered 68.4 ps. With 12 sinks within
# 25 um, a trial of the tree and route on C8's placement had 355 leaves against 222 and its worst
# clock pin at 42.7 ps at TT on extracted wires.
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
# The chains sit ahead of the test muxes. After the muxes every register of T9 shifted about
# 1,040 ps behind scan_clk, and the early and late derates of 5% on that latency, which paths
# between roots share only up to the scan clock's input buffer, left 1,463 shift hold misses of up
# to 105 ps ahead of repair. Round the chains, the shift latency falls by their length.
set root_delays_ahead 1
# Only the clk_dbg chain is built of inverter pairs, since only its half period equals the core
# muxes' 500 ps pulse floor. Paired INVx2 chains spread the early and late arrivals twice as far
# as the derates alone: in D1 the clk_fab reference register read 265.2 ps early and 325.3 ps late
# at FF, and the fab_in budgets, which count from that register without common-path credit,
# missed setup by 38.2 ps and hold by 11.4 ps. The other chains are of delay buffers, as in C10.
set root_paired_clocks {clk_dbg}
set core_insertion 600
# The clock mux's power-on reset flops sit on the clk_aon pin net, which had a 173 ps slope at TT
# in run T7 against the 60 ps clock slew limit.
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
# Hold and setup margins of the ECO's repair (ps). On T10's top the ECO met setup at +1.1 ps on its
# estimate and the sign-off read -0.5 ps on the rerouted database. On T11 it met shift hold at
# +5.1 ps and full setup at +5.8 ps on its estimate, and the sign-off read -5.6 and -15.1 ps (T11i,
# the same database routed among its finished wires: -5.9 and -13.1 ps): the estimate of the nets
# that the repair changes, from placement, was up to 11 ps optimistic on port 3's link inputs and
# 21 ps on the setup path into the interleaver. Nets without wires are not in the extracted
# parasitics, and the repair estimates them from placement as it starts. The margins cover those
# errors with about 3 ps left.
set eco_hold_margin 14
set eco_setup_margin 24
# Hold margin of the shift mode at block pins behind the top's input pins (ps; see flow/eco.tcl).
# On C9's databases at FF, the top's analysis read port 3's link inputs 13.3 to 18.4 ps better
# than the flat analysis of both levels: the flat analysis counts the input budgets from a
# register 13.7 ps earlier (319.0 ps against 332.8), since the ports' registers shift earlier than
# the top's at FF, and the port's model reads hold at its pins about 4.6 ps better than the flat
# paths behind them. The top's ECO had met 14 ps on its estimate, its sign-off read 12.8 ps at
# u_port3/link_header[9] and the flat analysis -5.4 ps at the receiver behind it. The 107 link
# pins under 12 ps of flat hold kept 111 to 182 ps of setup in the full mode; link_valid (37 ps of
# setup, 9.5 ps of flat hold) is left to the setup room. 30 ps leaves about 10 ps over the widest
# gap.
set eco_input_block_hold_margin 30
# Slew margin of the ECO's design repair on extracted wires (%). Five signal pins of T10 stood at
# up to 0.335 ns against 0.32 after the global route's repair had met the limit on its estimate.
# With 5%, one fabric stage input of T12 (clean run C2) stood at 0.3209 ns after the ECO, which
# read no miss there; the global route's repair keeps 10%, and so does the ECO now.
set eco_slew_margin 10
set eco_hold_buffer HB1xp67_ASAP7_75t_L
# The root chains are trimmed on the extracted wires of the routed trees (see flow/eco.tcl).
set eco_root_trim 1
# Setup slack that an endpoint keeps for one more hold buffer (ps), about twice the buffer's delay
# at SS.
set eco_hold_buffer_room 60
