source flow/common.tcl

read_db $build_dir/5_4_eco.odb

# FILLERS
# Decap cells take the larger gaps first, plain fillers the rest.
filler_placement $filler_cells
global_connect
check_placement -verbose

# FINAL DATABASE AND NETLIST
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, used at every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
