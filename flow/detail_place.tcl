source flow/common.tcl

read_db $build_dir/4_1_global.odb
read_timing SS
read_mode_sdc full
set_wire_parasitics
set_dont_use $dont_use_cells

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_place.odb
