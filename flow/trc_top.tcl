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
# Clock wire capacitance (fF/um), fitted on the routed trees of run T7. The estimate then
# averages within 5 ps of extraction on clk_dbg, and 13 to 17 ps late on the other trees.
set clock_wire_capacitance 0.125
set place_density 0.62
# The test mode pin runs from the west edge to every test mux and port, and stayed unbuffered
# under its case analysis (2.5 ns slope at the east test mux).
set free_inputs {test_mode}
set place_padding 1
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
set cts_cluster_size 20
set cts_cluster_diameter 40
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
set core_insertion 600
# The clock mux's power-on reset flops sit on the clk_aon pin net, which had a 173 ps slope at TT
# in run T7 against the 60 ps clock slew limit.
set pin_register_clocks {clk_aon}
set pin_register_buffer BUFx4_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 20
set repeater_distance 80

# ROUTING
set route_adjustment 0.25
set eco_hold_margin 5
# ECO
set eco_hold_buffer HB1xp67_ASAP7_75t_L
