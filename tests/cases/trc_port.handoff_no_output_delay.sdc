# Written by scripts/handoff_sdc.tcl from sdc/trc_port.full.sdc on build/trc_port/6_final.v

# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.
create_clock -name clk_dbg -period 1000 [get_ports clk_dbg]
create_clock -name clk_aon -period 4000 [get_ports clk_aon]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_dbg]
set_clock_uncertainty -setup 120 [get_clocks clk_aon]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]
# Routed block: clocks propagated
set_propagated_clock [all_clocks]

# MODE
# Functional operation: the test muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# The chains do not shift.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is stopped outside the shift mode.
set_case_analysis 0 [get_ports scan_clk]
# The core runs on clk_dbg, so the clk_aon leg of the clock mux's merge gate is disabled. Case
# analysis on that leg would block its paths but leave both clocks on every core register in
# check_setup, and exclusive groups would need two clocks on the mux output, which stops the
# clock tree builder.
set_disable_timing -from B -to Y [get_cells u_clock_mux.u_merge_nand]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# LINK
# Register nearest the mean clk_dbg arrival (SS 277, FF 150 ps)
set core_reference [get_pins {u_receiver.flit_payload[0]$_DFF_P_/CLK}]
set link_inputs [get_ports {link_valid link_header* link_payload*}]
set link_outputs [get_ports {link_credit* link_hold}]
set_input_delay -clock clk_dbg -reference_pin $core_reference -max 500 $link_inputs
set_input_delay -clock clk_dbg -reference_pin $core_reference -min 0 $link_inputs
# Planted fault: no output delay on the link outputs

# BANK CONTROLLER AND RATE SEQUENCER
set bank_inputs [get_ports {release_* refill_* cq_pop* cr_pop hold_request}]
set accept_inputs [get_ports {pw_accept lw_accept dd_accept}]
set bank_outputs [get_ports {pw_valid pw_slot* pw_data* lw_valid lw_slot* lw_data* dd_valid dd_head*
  dd_count* cq_valid* cq_desc* cr_valid cr_source* cr_overflows* cr_losses* drained}]
set_input_delay -clock clk_dbg -reference_pin $core_reference -max 400 $bank_inputs
set_input_delay -clock clk_dbg -reference_pin $core_reference -min 0 $bank_inputs
set_input_delay -clock clk_dbg -reference_pin $core_reference -max 450 $accept_inputs
set_input_delay -clock clk_dbg -reference_pin $core_reference -min 0 $accept_inputs
set_output_delay -clock clk_dbg -reference_pin $core_reference -max 600 $bank_outputs
set_output_delay -clock clk_dbg -reference_pin $core_reference -min 0 $bank_outputs

# RING
# Register nearest the mean clk_ring arrival (SS 404, FF 226 ps)
set ring_reference [get_pins {u_regs.u_node.busy$_SDFF_PP0_/CLK}]
set_input_delay -clock clk_ring -reference_pin $ring_reference -max 5000 [get_ports {ring_in_valid ring_in*}]
set_input_delay -clock clk_ring -reference_pin $ring_reference -min 0 [get_ports {ring_in_valid ring_in*}]
set_output_delay -clock clk_ring -reference_pin $ring_reference -max 5000 [get_ports {ring_out_valid ring_out*}]
set_output_delay -clock clk_ring -reference_pin $ring_reference -min 0 [get_ports {ring_out_valid ring_out*}]
# The port number is tied at the top. The ring node decodes it, so it is timed on the ring clock.
set_input_delay -clock clk_ring -reference_pin $ring_reference -max 500 [get_ports port_id*]
set_input_delay -clock clk_ring -reference_pin $ring_reference -min 0 [get_ports port_id*]

# SCAN PINS
# The chains do not shift in this mode, but the scan inputs stay timed. Chain 0 is the core's and
# chain 1 the ring's, so each pin is timed on its chain's clock.
set_input_delay -clock clk_dbg -reference_pin $core_reference -max 500 [get_ports {scan_in[0]}]
set_input_delay -clock clk_dbg -reference_pin $core_reference -min 0 [get_ports {scan_in[0]}]
set_output_delay -clock clk_dbg -reference_pin $core_reference -max 500 [get_ports {scan_out[0]}]
set_output_delay -clock clk_dbg -reference_pin $core_reference -min 0 [get_ports {scan_out[0]}]
set_input_delay -clock clk_ring -reference_pin $ring_reference -max 500 [get_ports {scan_in[1]}]
set_input_delay -clock clk_ring -reference_pin $ring_reference -min 0 [get_ports {scan_in[1]}]
set_output_delay -clock clk_ring -reference_pin $ring_reference -max 500 [get_ports {scan_out[1]}]
set_output_delay -clock clk_ring -reference_pin $ring_reference -min 0 [get_ports {scan_out[1]}]

# CLOCK MUX CONTROL
# The rate controller at the top launches the enables on clk_aon and takes 600 ps of their path.
# The delays count from the clk_aon edge at the pin, as for the resets, because the bound below
# covers the data path alone. OpenSTA adds a reference pin's latency to an input's arrival even
# under -ignore_clock_latency.
set mux_inputs [get_ports {mux_dbg_enable mux_aon_enable}]
set mux_outputs [get_ports {mux_dbg_active mux_aon_active}]
set_input_delay -clock clk_aon -max 600 $mux_inputs
set_input_delay -clock clk_aon -min 0 $mux_inputs
set_output_delay -clock clk_aon -max 600 $mux_outputs
set_output_delay -clock clk_aon -min 0 $mux_outputs
# The enables enter synchronizers on both mux inputs, so one clk_dbg period bounds them.
set_max_delay -ignore_clock_latency -from $mux_inputs 1000
# Synchronized inputs have no hold requirement.
set_false_path -hold -from $mux_inputs
# The active flags are synchronized in the rate controller, so one clk_dbg period bounds them.
set_max_delay -ignore_clock_latency -to $mux_outputs 1000
# Synchronized outputs have no hold requirement.
set_false_path -hold -to $mux_outputs

# RESETS
# Reset pins are asynchronous. Their delay counts from the clock edge at the pin, not from the
# registers' mean arrival, so that the tree's latency does not eat the bound below.
set_input_delay -clock clk_dbg -max 0 [get_ports rst_core_n]
set_input_delay -clock clk_dbg -min 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring -max 0 [get_ports rst_ring_n]
set_input_delay -clock clk_ring -min 0 [get_ports rst_ring_n]
# Reset assertion is asynchronous and release is synchronized, so one core period bounds it.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 1000
# Asynchronous reset assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_core_n]
# The ring reset also forms the power-on reset of the clock mux, so it gets the same bound.
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] 1000
# Asynchronous reset assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS
# Ring registers reach the core as held words behind a synchronized request, so one core
# period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dbg] 1000
# Held words behind a synchronized request have no hold requirement.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dbg]
# Status words and the acknowledge return to the ring domain held behind a synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk_dbg] -to [get_clocks clk_ring] 1000
# Held words behind a synchronized acknowledge have no hold requirement.
set_false_path -hold -from [get_clocks clk_dbg] -to [get_clocks clk_ring]
