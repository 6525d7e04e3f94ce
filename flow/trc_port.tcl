# SYNTHESIS
set top trc_port
set blackboxes {}
set synth_period 1000

# FLOORPLAN
# Outline fixed at RTL freeze (um). The utilization below sized it.
set die_outline {85.080 75.072}
set utilization 58
set utilization_growth 12
set aspect 0.88
set core_margin 1.08
set top_layer M5
set pin_layers {M4 M5}
set pin_pitch_tracks 2
set macro_halo 1.08

# Pin plan: side, span along the edge (fraction, west to east or south to north), names.
# Bank signals sit at the east end of the south edge, which faces the die centre in R0.
set pin_plan {
  {north 0.02 0.88 {link_payload* link_header* link_valid link_credit* link_hold}}
  {north 0.91 0.98 {clk_dbg clk_aon}}
  {south 0.36 0.99 {pw_* lw_* dd_* release_* refill_* cq_* cr_* hold_request drained}}
  {south 0.01 0.33 {ring_* clk_ring scan_clk scan_* test_mode rst_* mux_* port_id*}}
}

# PDN
set supply_pin_layer M5

# SCAN
set scan_chains 2

# PLACEMENT
# Clock wire capacitance (fF/um), fitted on the routed trees of run P9. The estimate then
# averages within 3 ps of extraction on clk_dbg and within 1 ps on clk_ring.
set clock_wire_capacitance 0.140
set place_density 0.63
set place_padding 1
# Output gate of every test mux, in place of the NAND2x1 of the RTL.
set test_mux_output_cell NAND2x2_ASAP7_75t_R
# Clock roots placed at their pins: instance prefix, pin, offset from the pin (um).
set clock_root_sites {
  {u_clock_mux. clk_dbg 0 0}
  {u_ring_test_mux. clk_ring 0 0}
}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40
set hold_margin 5
# Setup came out up to 5 ps worse extracted than the flow's estimate in the port.
set setup_margin 10
set clock_roots {
  clk_dbg u_clock_mux.u_test_mux.u_output_nand/Y
  clk_ring u_ring_test_mux.u_output_nand/Y
}
set root_delays {
  clk_ring clk_dbg
}
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 20

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed router (layers, share).
# With a quarter on every layer, the closure run P13 routed mostly on M2 and M3 (M4 at 15% and M5
# at 6% of their tracks), and detailed routing took 100 minutes. The lower layers, which also carry
# the pin access, keep more of their tracks free.
set route_adjustments {M2 0.45 M3 0.35 M4 0.15 M5 0.15}
# Layers of the clock nets. The port routes on M2 to M5 only, and its trees met the clock slew limit
# with their nets on all four layers (P20: 30.7 ps at TT against 60), so they keep all four.
set clock_layers M2-M5

# ECO
set eco_hold_margin 5
# Setup margin of the ECO's repair (ps). On T10's top the ECO met setup at +1.1 ps on its estimate
# and the sign-off read -0.5 ps on the rerouted database.
set eco_setup_margin 5
# Slew margin of the ECO's design repair on extracted wires (%). Five signal pins of T10 stood at
# up to 0.335 ns against 0.32 after the global route's repair had met the limit on its estimate.
set eco_slew_margin 5
set eco_hold_buffer HB1xp67_ASAP7_75t_L
# Setup slack that an endpoint keeps for one more hold buffer (ps), about twice the buffer's delay
# at SS.
set eco_hold_buffer_room 60
# FINISH
# The finish stage swaps no cell by name (see flow/finish.tcl).
set finish_vt_swaps {}
