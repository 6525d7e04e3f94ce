source flow/common.tcl

read_db $build_dir/3_scan.odb
read_timing SS
read_flow_sdc full
set_wire_parasitics
set_repair_cells

# CHANNEL REGISTERS
# A register bank that the specification (Floorplan) fences into the channel between two blocks is
# placed there ahead of global placement, each bit level with its pin, and held while the rest is
# placed. Left to the placer in run T9, both stages of the fabric bus pipeline sat together in the
# middle of the die (x 165 to 212 um), 190 um from each edge of a bus whose ends have 500 ps of
# budget, and fab_out missed output setup by 19.4 ps.
set held {}
if {[info exists channel_registers]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $channel_registers {
    lassign $entry prefix bus west east
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set halo [expr {int(round($macro_halo * $dbu))}]
    set x0 [expr {[$west_box xMax] + $halo}]
    set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    set count 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string first "$prefix\[" $name] != 0} continue
      if {![regexp {^\[(\d+)\]} [string range $name [string length $prefix] end] -> bit]} continue
      set bterm [$block findBTerm "$bus\[$bit\]"]
      if {$bterm eq "NULL"} {
        error "channel registers: no pin $bus\[$bit\] for $name"
      }
      set master [$inst getMaster]
      set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
      set y [expr {min(max($pin_y, $y0), $y1 - [$master getHeight])}]
      set x [expr {$x0 + $dbu + ($bit % 2) * ([$master getWidth] + $dbu)}]
      if {$x + [$master getWidth] > [$east_box xMin] - $halo} {
        error "channel registers: the channel between $west and $east is too narrow"
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr count
    }
    if {!$count} {
      error "channel registers: no register $prefix\[...\]"
    }
    puts "channel registers: $count of $prefix between $west and $east"
  }
}

# GLOBAL PLACEMENT
# Timing-driven at the slow corner in the full mode, whose core clock is the fastest. It is also
# routability-driven, since the link pins draw their receiver registers, input buffers and hold
# buffers into one band along the north edge, which otherwise fills to 85% and overflows.
global_placement -timing_driven -routability_driven \
  -density $place_density \
  -pad_left $place_padding \
  -pad_right $place_padding

foreach inst $held {
  $inst setPlacementStatus PLACED
}

write_db $build_dir/4_1_placed.odb
