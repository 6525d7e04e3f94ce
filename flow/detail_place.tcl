source flow/common.tcl

read_db $build_dir/4_1_split.odb
read_timing SS
read_flow_sdc full
set_wire_parasitics
set_repair_cells

# CLOCK ROOTS AT THEIR PINS
# The clock muxes and test muxes are moved next to their clock pins before legalization, so the
# feed from each pin is short and alike in every port.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
foreach {prefix pin_name} $clock_root_sites {
  set box [[$block findBTerm $pin_name] getBBox]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    $inst setLocation $x $y
    incr moved
  }
  if {!$moved} {
    error "no instance of $prefix to place at $pin_name"
  }
  puts "$moved cells of $prefix placed at $pin_name"
}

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
