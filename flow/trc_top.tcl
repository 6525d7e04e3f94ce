# SYNTHESIS
set top trc_top
set blackboxes {trc_port}
set blackbox_parameters {SOURCES}
set synth_period 1000

# FLOORPLAN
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

# Link pins are set above the port pins that they feed, so their spans cover the port row.
set pin_plan {
  {north 0.46 0.54 {clk_dbg clk_aon link_rate_low}}
  {north 0.01 0.99 {link*_*}}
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

# PLACEMENT
set place_density 0.62
set place_padding 1

# SCAN
set scan_chains 0
