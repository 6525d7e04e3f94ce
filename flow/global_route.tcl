source flow/common.tcl

read_db $build_dir/5_cts.odb
read_timing {SS FF}
set ::clock_tree_built 1
set_wire_parasitics
set_repair_cells

# ROUTING RESOURCES
# Every layer keeps a quarter of its tracks for the detailed router's own detours.
set_routing_layers -signal M2-$top_layer -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# CLOCK NETS
# The global router takes its clock nets from the timer's clocks, so the constraints are read
# ahead of it. Read only after it, as they were up to run C8, the router found no clock net
# (GRT-0019: "Found 0 clock nets") and routed the trees as signals on M2 and up: the top's leaf
# net clknet_leaf_57_clk_core_buffered_regs of C8 took 68 um of M3 and 26 um of M2 among its
# 106 um, and 9 of its 20 clock pins had 84.0 ps of slope at TT against the 60 ps limit.
read_flow_sdc_on_parasitics full {estimate_parasitics -placement}

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 50 -verbose

# REPAIR ON ROUTED WIRES
read_flow_sdc_on_parasitics full {estimate_parasitics -global_routing}
# Extraction put four long-wire repeater inputs of the top's closure run T9 at 0.33 ns against the
# 0.32 ns limit, which this repair had met on global-route parasitics. With 10% in hand, T10 still
# had five pins at up to 0.335 ns, 15% over the estimate (a BUFx2 driving 92 um among them), so
# the repair keeps 20% in hand.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 100
# Gate cloning in the setup repair loads the clone's input net without a slew check (run T7: 24 pins
# at 0.36 ns against 0.32), so the design repair runs again before the hold repair.
repair_design -slew_margin 20
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
# The legality check leaves out the padding, which is the flow's own margin for pin access. In the
# top's closure run one repair buffer (place3574) failed the padding check after a legal placement
# with no failures.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_2_grt.odb
