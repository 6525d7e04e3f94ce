source sdc/trc_port.full.sdc

# A second clock on the ring pin, whose crossings into the core have no bound
create_clock -name clk_ring_copy -period 10000 -add [get_ports clk_ring]
