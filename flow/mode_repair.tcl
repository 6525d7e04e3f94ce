source flow/common.tcl

read_db $build_dir/5_1_cts.odb
read_timing {SS FF} $::env(MODE)
set ::clock_tree_built 1
set_wire_parasitics
set_repair_cells
read_flow_sdc_on_parasitics $::env(MODE) {estimate_parasitics -placement}

# HOLD IN THE SHIFT MODE
# Every root takes scan_clk here, through the test muxes, so paths between the domains are timed
# on one clock.
report_worst_slack -min
if {[info exists shift_hold_margin]} {
  set hold_margin $shift_hold_margin
}
repair_timing -hold -hold_margin $hold_margin -setup_margin [shift_setup_margin]
# Endpoints of slower clocks, such as the ring inputs, which the margin above bars.
hold_endpoint_buffers shift $hold_margin shift_hold
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/5_cts.odb
