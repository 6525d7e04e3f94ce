# MODE
# The core runs on clk_dbg, so the clk_aon leg of the port mux is disabled.
set_disable_timing -from B -to Y [get_cells u_clock_mux.u_merge_nand]
