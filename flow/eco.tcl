source flow/common.tcl

read_db $build_dir/5_3_route.odb
read_timing {SS FF}
set ::clock_tree_built 1
read_flow_sdc full
set_wire_parasitics
set_repair_cells

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Only cells that the repair adds or resizes may move, so the rest of the routing stands. Nets
# whose pins changed lose their wires and are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin

# LAST HOLD ENDPOINTS
# Repair can leave a few endpoints a few ps short. Each gets a hold buffer right ahead of its pin.
set index 0
foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 500 \
    -endpoint_path_count 1 -slack_max 0] {
  insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_full_name [$path_end pin]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
puts "ECO: $index hold buffers at endpoints"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] cells added or resized"
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# The incremental router sees the finished wires as demand, so it reports congestion that the
# detailed router does not meet.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt
detailed_route -output_drc $report_dir/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose

write_db $build_dir/5_4_eco.odb
