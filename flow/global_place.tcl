source flow/common.tcl

read_db $build_dir/3_pdn.odb
read_timing SS
read_mode_sdc full
set_wire_parasitics
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Timing-driven at the slow corner in the full mode, whose core clock is the fastest.
global_placement -timing_driven \
  -density $place_density \
  -pad_left $place_padding \
  -pad_right $place_padding

write_db $build_dir/4_1_global.odb
