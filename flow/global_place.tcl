source flow/common.tcl

read_db $build_dir/3_scan.odb
read_timing SS
read_flow_sdc full
set_wire_parasitics
set_repair_cells

# GLOBAL PLACEMENT
# Timing-driven at the slow corner in the full mode, whose core clock is the fastest. It is also
# routability-driven, since the link pins draw their receiver registers, input buffers and hold
# buffers into one band along the north edge, which otherwise fills to 85% and overflows.
global_placement -timing_driven -routability_driven \
  -density $place_density \
  -pad_left $place_padding \
  -pad_right $place_padding

write_db $build_dir/4_1_placed.odb
