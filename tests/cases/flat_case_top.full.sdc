# CLOCKS
create_clock -name clk_dbg -period 1000 [get_ports clk_dbg]
create_clock -name clk_aon -period 4000 [get_ports clk_aon]
set_clock_uncertainty -setup 30 [get_clocks clk_dbg]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The core runs on clk_dbg, so the clk_aon leg of the top mux is disabled.
set_disable_timing -from B -to Y [get_cells u_clocks.u_clock_mux.u_merge_nand]

# PINS
# The input budget leaves no time inside the block, so the input path misses setup.
set_input_delay -clock clk_dbg -max 990 [get_ports data_in]
set_input_delay -clock clk_dbg -min 0 [get_ports data_in]
set_output_delay -clock clk_dbg -max 100 [get_ports data_out*]
set_output_delay -clock clk_dbg -min 0 [get_ports data_out*]
