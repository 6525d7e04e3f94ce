source /opt/signoff/sdc.tcl

# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.
# The functional clocks stay defined for the clock mux synchronizers, which never take scan_clk.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name clk_dbg -period 1000 [get_ports clk_dbg]
create_clock -name clk_aon -period 4000 [get_ports clk_aon]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_dbg]
set_clock_uncertainty -setup 120 [get_clocks clk_aon]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift: every clock root takes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# The chains shift.
set_case_analysis 1 [get_ports scan_en]
# The functional legs of the test muxes are disabled, because case analysis on their select
# would block the paths but leave the functional clock on every register in check_setup.
set_disable_timing -from A -to Y [get_cells u_clock_mux.u_test_mux.u_functional_nand]
# The ring root has a test mux of its own, disabled the same way.
set_disable_timing -from A -to Y [get_cells u_ring_test_mux.u_functional_nand]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# Timing views are written without input drivers, which the model would count into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# SCAN PINS
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# FUNCTIONAL PINS
# Every register shifts on scan_clk, so the functional pins keep their full-mode budgets
# against it.
set link_inputs [get_ports {link_valid link_header* link_payload*}]
set link_outputs [get_ports {link_credit* link_hold}]
set_input_delay {*}$scan -max 500 $link_inputs
set_input_delay {*}$scan -min 0 $link_inputs
set_output_delay {*}$scan -max 500 $link_outputs
set_output_delay {*}$scan -min 0 $link_outputs
set bank_inputs [get_ports {release_* refill_* cq_pop* cr_pop hold_request pw_accept lw_accept dd_accept}]
set bank_outputs [get_ports {pw_valid pw_slot* pw_data* lw_valid lw_slot* lw_data* dd_valid dd_head*
  dd_count* cq_valid* cq_desc* cr_valid cr_source* cr_overflows* cr_losses* drained}]
set_input_delay {*}$scan -max 450 $bank_inputs
set_input_delay {*}$scan -min 0 $bank_inputs
set_output_delay {*}$scan -max 600 $bank_outputs
set_output_delay {*}$scan -min 0 $bank_outputs
set_input_delay {*}$scan -max 500 [get_ports port_id*]
set_input_delay {*}$scan -min 0 [get_ports port_id*]
set_input_delay {*}$scan -max 5000 [get_ports {ring_in_valid ring_in*}]
set_input_delay {*}$scan -min 0 [get_ports {ring_in_valid ring_in*}]
set_output_delay {*}$scan -max 5000 [get_ports {ring_out_valid ring_out*}]
set_output_delay {*}$scan -min 0 [get_ports {ring_out_valid ring_out*}]

# CLOCK MUX CONTROL
# At the top the rate controller shifts on scan_clk too, but the mux synchronizers stay on the
# functional clocks. The pins are timed from the clk_aon edge at the pin as in the functional
# modes, so no clock tree's latency eats the synchronizer bound below.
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
set_input_delay -clock scan_clk -max 0 [get_ports {rst_core_n rst_ring_n}]
set_input_delay -clock scan_clk -min 0 [get_ports {rst_core_n rst_ring_n}]
# The reset synchronizers pass the pins straight through in test mode, and the pins are held
# while the chains shift, so one scan period bounds them.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] 10000
# Reset pins held during shift have no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
