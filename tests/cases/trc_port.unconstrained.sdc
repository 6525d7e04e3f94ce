source sdc/trc_port.full.sdc

# The ring clock is held, so the ring registers and their endpoints have no clock
set_case_analysis 0 [get_ports clk_ring]
