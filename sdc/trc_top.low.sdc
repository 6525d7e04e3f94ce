source /opt/signoff/sdc.tcl

# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.
create_clock -name clk_dbg -period 1000 [get_ports clk_dbg]
create_clock -name clk_aon -period 4000 [get_ports clk_aon]
create_clock -name clk_fab -period 909 [get_ports clk_fab]
create_clock -name clk_tp -period 1600 [get_ports clk_tp]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_dbg]
set_clock_uncertainty -setup 120 [get_clocks clk_aon]
set_clock_uncertainty -setup 27.3 [get_clocks clk_fab]
set_clock_uncertainty -setup 48 [get_clocks clk_tp]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional operation: the test muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# The chains do not shift.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is stopped outside the shift mode.
set_case_analysis 0 [get_ports scan_clk]
# The core runs on clk_aon, so the clk_dbg leg of the core clock mux's merge gate is disabled.
# Case analysis on that leg would block its paths but leave both clocks on every core register
# in check_setup, and exclusive groups would need two clocks on the mux output, which stops the
# clock tree builder. The ports select the same clock inside their own timing views.
set_disable_timing -from A -to Y [get_cells u_clocks.u_clock_mux.u_merge_nand]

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

# LINKS
set core [at_mean_arrival clk_aon]
set link_inputs [get_ports {link*_valid link*_header* link*_payload*}]
set link_outputs [get_ports {link*_credit* link*_hold link_rate_low}]
set_input_delay {*}$core -max 1800 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 1800 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# AXI4 MEMORY SINK AND FABRIC BUS
set fab [at_mean_arrival clk_fab]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$fab -max 400 $axi_inputs
set_input_delay {*}$fab -min 0 $axi_inputs
set_output_delay {*}$fab -max 400 $axi_outputs
set_output_delay {*}$fab -min 0 $axi_outputs
set_input_delay {*}$fab -max 500 [get_ports fab_in*]
set_input_delay {*}$fab -min 0 [get_ports fab_in*]
set_output_delay {*}$fab -max 500 [get_ports fab_out*]
set_output_delay {*}$fab -min 0 [get_ports fab_out*]

# TRACE SINK
set trace [at_mean_arrival clk_tp]
set trace_inputs [get_ports -filter "direction == input" tp_*]
set trace_outputs [get_ports -filter "direction == output" tp_*]
set_input_delay {*}$trace -max 560 $trace_inputs
set_input_delay {*}$trace -min 0 $trace_inputs
set_output_delay {*}$trace -max 560 $trace_outputs
set_output_delay {*}$trace -min 0 $trace_outputs

# RING
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN PINS
# The chains do not shift in this mode, but the scan inputs stay timed. Each pin is timed on the
# clock of its chain's flops, so no chain pin becomes a crossing. Chains 4 + 2p and 5 + 2p run
# through port p's core and ring. The fabric and trace chains keep half of their own clock's
# period, which the low mode does not stretch.
set aon [at_mean_arrival clk_aon]
set scan_core_inputs [get_ports {scan_in[0] scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]
set scan_ring_inputs [get_ports {scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11]}]
set scan_ring_outputs [get_ports {scan_out[5] scan_out[7] scan_out[9] scan_out[11]}]
set_input_delay {*}$core -max 2000 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 2000 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$fab -max 450 [get_ports {scan_in[1]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$fab -max 450 [get_ports {scan_out[1]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[1]}]
set_input_delay {*}$trace -max 800 [get_ports {scan_in[2]}]
set_input_delay {*}$trace -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$trace -max 800 [get_ports {scan_out[2]}]
set_output_delay {*}$trace -min 0 [get_ports {scan_out[2]}]
set_input_delay {*}$ring -max 2000 $scan_ring_inputs
set_input_delay {*}$ring -min 0 $scan_ring_inputs
set_output_delay {*}$ring -max 2000 $scan_ring_outputs
set_output_delay {*}$ring -min 0 $scan_ring_outputs
# Chain 3 ends on the rate controller's flops.
set_output_delay {*}$aon -max 2000 [get_ports {scan_out[3]}]
set_output_delay {*}$aon -min 0 [get_ports {scan_out[3]}]

# RESETS
# Reset pins are asynchronous. Their delay counts from the clock edge at the pin, not from the
# registers' mean arrival, so that the tree's latency does not eat the bound below.
set_input_delay -clock clk_aon -max 0 [get_ports rst_core_n]
set_input_delay -clock clk_aon -min 0 [get_ports rst_core_n]
set_input_delay -clock clk_fab -max 0 [get_ports rst_fab_n]
set_input_delay -clock clk_fab -min 0 [get_ports rst_fab_n]
set_input_delay -clock clk_tp -max 0 [get_ports rst_tp_n]
set_input_delay -clock clk_tp -min 0 [get_ports rst_tp_n]
set_input_delay -clock clk_ring -max 0 [get_ports rst_ring_n]
set_input_delay -clock clk_ring -min 0 [get_ports rst_ring_n]
# Core and ring resets are asserted asynchronously and released through synchronizers. Both also
# form the power-on reset, which reaches clk_dbg registers, so one clk_dbg period bounds them.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] 1000
# Asynchronous reset assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
# The fabric and trace resets reach their own synchronizers, bounded by one clk_fab period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_fab_n rst_tp_n}] 909
# Asynchronous reset assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_fab_n rst_tp_n}]

# CLOCK MUX CONTROL
# The rate controller and the clk_aon side of every clock mux share clk_aon, so these paths are
# timed within that clock.
set aon_flag_syncs [get_cells u_rate_ctrl.g_active_sync*.u_aon_sync.first_stage*]
# At the port pins the path also takes the port's own bound, one clk_dbg period without clock
# latency, so that both levels split one budget. The port's model leaves the top 600 ps of it.
set_max_delay -ignore_clock_latency -from [get_cells u_rate_ctrl.mux_aon_enable*] -to [get_pins u_port*/mux_aon_enable] 1000
# The same bound from each port's clk_aon flag to the rate controller's synchronizer.
set_max_delay -ignore_clock_latency -through [get_pins u_port*/mux_aon_active] -to $aon_flag_syncs 1000

# CROSSINGS
# Every crossing is a two-clock FIFO with Gray pointers, a held word behind a synchronized
# request or acknowledge, or a level into a synchronizer. Each is bounded by the shorter of the
# two periods, so a Gray pointer settles within one period of its source.
# Core to trace FIFO read side: Gray write pointer and held FIFO words.
set_max_delay -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_tp] 1600
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_tp]
# Trace FIFO read side to core: Gray read pointer and the synchronized sink reset.
set_max_delay -ignore_clock_latency -from [get_clocks clk_tp] -to [get_clocks clk_aon] 1600
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_tp] -to [get_clocks clk_aon]
# Core to memory FIFO read side: Gray write pointer and held FIFO words.
set_max_delay -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_fab] 909
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_fab]
# Memory FIFO read side to core: Gray read pointer and the synchronized sink reset.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_aon] 909
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_aon]
# Ring registers to the core and the rate controller, held behind a synchronized request.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_aon] 4000
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_aon]
# Core status words to the ring, held behind a synchronized acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_ring] 4000
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_ring]
# Rate controller to the clk_dbg side of every clock mux.
set_max_delay -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_dbg] 1000
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_dbg]
# The clk_dbg mux flags to the rate controller.
set_max_delay -ignore_clock_latency -from [get_clocks clk_dbg] -to [get_clocks clk_aon] 1000
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_dbg] -to [get_clocks clk_aon]
# Memory error count to the ring, held behind a synchronized acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_ring] 909
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_ring]
# Ring request to the fabric side.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_fab] 909
# Synchronized crossing, no hold requirement.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_fab]
