source flow/common.tcl

read_db $build_dir/4_1_spares.odb
read_timing SS
read_flow_sdc full
set_wire_parasitics
set_dont_use $dont_use_cells

# CLOCK ROOTS AT THEIR PINS
# The clock muxes and test muxes are moved next to their clock pins before legalization, so the
# feed from each pin is short and alike in every port.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
set dbu [$block getDbUnitsPerMicron]
set site_prefixes {}
foreach site $clock_root_sites {
  lappend site_prefixes [lindex $site 0]
}
set root_cells {}
foreach site $clock_root_sites {
  lassign $site prefix pin_name offset_x offset_y
  set box [[$block findBTerm $pin_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + int([expr {$offset_x + 0}] * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 + int([expr {$offset_y + 0}] * $dbu)}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
  set moved {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    $inst setLocation $x $y
    lappend moved $inst
  }
  if {![llength $moved]} {
    error "no instance of $prefix to place at $pin_name"
  }

  # Gates that synthesis placed between the mux's own cells, such as the inverter ahead of a
  # clock gate's enable, follow them. They are found on the small nets of the moved cells.
  set glue 0
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 4} continue
      if {[llength [$net getBTerms]]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[lsearch -exact $moved $neighbour] >= 0} continue
        set owned 0
        foreach other_prefix $site_prefixes {
          if {[string first $other_prefix [$neighbour getName]] == 0} {
            set owned 1
          }
        }
        if {$owned} continue
        if {[[$neighbour getMaster] isBlock] || [$neighbour getPlacementStatus] in {FIRM LOCKED COVER}} continue
        if {[regexp {^(DFF|SDF|ICG|DLL|DHL|TAP)} [[$neighbour getMaster] getName]]} continue
        $neighbour setLocation $x $y
        lappend moved $neighbour
        incr glue
      }
    }
  }
  puts "[llength $moved] cells of $prefix placed at $pin_name, $glue of them gates between its cells"
  lappend root_cells {*}$moved
}

# TEST MUX OUTPUT GATES
# The output gate's uneven rise and fall into the root buffer's input cost port 3's clk_dbg 24 of
# the 32 ps that its high phase lost in the top's closure run T9 (NAND2x1, 9.3 fF, a 0.15 ns
# slope). Where the settings name a stronger gate, it takes the gate's place before legalization.
if {[info exists test_mux_output_cell]} {
  set master [[ord::get_db] findMaster $test_mux_output_cell]
  set swapped 0
  foreach inst $root_cells {
    if {[string match *u_output_nand [$inst getName]]} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "$swapped test mux output gates are $test_mux_output_cell"
}

# TIE CELLS
# Synthesis shares one tie cell of each kind across the level, so each load gets its own beside it.
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout -separation 1 [join $tie /]
}

# PORT BUFFERS
# Inputs held constant by case analysis get no buffer and no repair. Those listed in the settings
# are freed for this session, so their long nets are buffered like any other.
if {[info exists free_inputs]} {
  foreach name $free_inputs {
    unset_case_analysis [get_ports $name]
  }
}
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# The clock roots are held where they stand. Later steps would otherwise pull the test mux's
# output gate towards the tree's sinks, which left a clock net of 120 um on a NAND2x1.
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

write_db $build_dir/4_place.odb
