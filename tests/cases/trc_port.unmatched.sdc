source sdc/trc_port.full.sdc

# A pin that the netlist does not have
set_false_path -from [get_pins u_missing_unit.u_missing_cell/A]
