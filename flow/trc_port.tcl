# SYNTHESIS
set top trc_port
set blackboxes {}
set synth_period 1000

# FLOORPLAN
# The outline follows the synthesized cell area until RTL freeze fixes it.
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

# PLACEMENT
set place_density 0.70
set place_padding 1

# SCAN
set scan_chains 0
