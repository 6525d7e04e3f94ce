source /opt/signoff/sdc.tcl

# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.
# The functional clocks stay defined for the clock mux synchronizers, which never take scan_clk.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name clk_dbg -period 1000 [get_ports clk_dbg]
create_clock -name clk_aon -period 4000 [get_ports clk_aon]
create_clock -name clk_fab -period 909 [get_ports clk_fab]
create_clock -name clk_tp -period 1600 [get_ports clk_tp]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_dbg]
set_clock_uncertainty -setup 120 [get_clocks clk_aon]
set_clock_uncertainty -setup 27.3 [get_clocks clk_fab]
set_clock_uncertainty -setup 48 [get_clocks clk_tp]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift: every clock root takes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# The chains shift.
set_case_analysis 1 [get_ports scan_en]
# The functional legs of the test muxes are disabled, because case analysis on their select
# would block the paths but leave the functional clocks on every register in check_setup.
set_disable_timing -from A -to Y [get_cells u_clocks.u_clock_mux.u_test_mux.u_functional_nand]
# The aon root has a test mux of its own, disabled the same way.
set_disable_timing -from A -to Y [get_cells u_clocks.u_test_mux_aon.u_functional_nand]
# The fabric root has a test mux of its own, disabled the same way.
set_disable_timing -from A -to Y [get_cells u_clocks.u_test_mux_fab.u_functional_nand]
# The trace root has a test mux of its own, disabled the same way.
set_disable_timing -from A -to Y [get_cells u_clocks.u_test_mux_tp.u_functional_nand]
# The ring root has a test mux of its own, disabled the same way.
set_disable_timing -from A -to Y [get_cells u_clocks.u_test_mux_ring.u_functional_nand]

# DERATES
# The SRAM views are typical only, so their cells take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# FUNCTIONAL PINS
# Every register shifts on scan_clk, so the functional pins keep their full-mode budgets
# against it.
set scan [at_mean_arrival scan_clk]

# LINKS
set link_inputs [get_ports {link*_valid link*_header* link*_payload*}]
set link_outputs [get_ports {link*_credit* link*_hold link_rate_low}]
set_input_delay {*}$scan -max 450 $link_inputs
set_input_delay {*}$scan -min 0 $link_inputs
set_output_delay {*}$scan -max 450 $link_outputs
set_output_delay {*}$scan -min 0 $link_outputs

# SCAN PINS
set_input_delay {*}$scan -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# AXI4 MEMORY SINK AND FABRIC BUS
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$scan -max 400 $axi_inputs
set_input_delay {*}$scan -min 0 $axi_inputs
set_output_delay {*}$scan -max 400 $axi_outputs
set_output_delay {*}$scan -min 0 $axi_outputs
set_input_delay {*}$scan -max 500 [get_ports fab_in*]
set_input_delay {*}$scan -min 0 [get_ports fab_in*]
set_output_delay {*}$scan -max 500 [get_ports fab_out*]
set_output_delay {*}$scan -min 0 [get_ports fab_out*]

# TRACE SINK
set trace_inputs [get_ports -filter "direction == input" tp_*]
set trace_outputs [get_ports -filter "direction == output" tp_*]
set_input_delay {*}$scan -max 560 $trace_inputs
set_input_delay {*}$scan -min 0 $trace_inputs
set_output_delay {*}$scan -max 560 $trace_outputs
set_output_delay {*}$scan -min 0 $trace_outputs

# RING
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$scan -max 5000 $ring_inputs
set_input_delay {*}$scan -min 0 $ring_inputs
set_output_delay {*}$scan -max 5000 $ring_outputs
set_output_delay {*}$scan -min 0 $ring_outputs

# RESETS
# Reset pins are asynchronous. Their delay counts from the clock edge at the pin, not from the
# registers' mean arrival, so that the tree's latency does not eat the bound below.
set_input_delay -clock scan_clk -max 0 [get_ports rst_*]
set_input_delay -clock scan_clk -min 0 [get_ports rst_*]
# The reset synchronizers pass the pins straight through in test mode, and the pins are held
# while the chains shift, so one scan period bounds them.
set_max_delay -ignore_clock_latency -from [get_ports rst_*] 10000
# Reset pins held during shift have no hold requirement.
set_false_path -hold -from [get_ports rst_*]

# CROSSINGS
# The clock mux synchronizers stay on clk_dbg and clk_aon while the rate controller shifts on
# scan_clk. Each crossing is a level into a synchronizer, bounded by the shorter period.
# Rate controller to the clk_dbg side of every clock mux.
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_dbg] 1000
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_dbg]
# The clk_dbg mux flags to the rate controller.
set_max_delay -ignore_clock_latency -from [get_clocks clk_dbg] -to [get_clocks scan_clk] 1000
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_dbg] -to [get_clocks scan_clk]
# Rate controller to the clk_aon side of every clock mux.
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_aon] 4000
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_aon]
# The clk_aon mux flags to the rate controller.
set_max_delay -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks scan_clk] 4000
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks scan_clk]

set aon_flag_syncs [get_cells u_rate_ctrl.g_active_sync*.u_aon_sync.first_stage*]
# At the port pins the clk_aon side takes the port's own bound of one clk_dbg period in place of
# the 4000 above, as in the functional modes. The port's model leaves the top 600 ps of it.
set_max_delay -ignore_clock_latency -from [get_cells u_rate_ctrl.mux_aon_enable*] -to [get_pins u_port*/mux_aon_enable] 1000
# The same bound from each port's clk_aon flag to the rate controller's synchronizer.
set_max_delay -ignore_clock_latency -through [get_pins u_port*/mux_aon_active] -to $aon_flag_syncs 1000
