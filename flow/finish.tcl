source flow/common.tcl

read_db $build_dir/5_4_eco.odb

# SETUP ON THE LAST ROUTE
# The timing ECO repairs ahead of its last detailed route, which can move wires again. In D2 the
# port's pw_accept paths read +5.4 ps at SS in the ECO and -24.6 ps on the final extraction, after
# the router had routed again the nets of a pin without access. Cells on the data paths that still
# miss setup in the full mode are swapped from RVT to LVT, which keeps footprint, pins and wires,
# ahead of the fillers, which follow the flavour of their neighbours. A cell is swapped only while
# its hold slack at either corner stays above the ECO's hold margin twice over. The extraction runs
# in a session of its own, since it leaves the database changed (see flow/eco.tcl).
set ::env(EXTRACT_INPUT) 5_4_eco.odb
set ::env(EXTRACT_OUTPUT) 5_5_swap.spef
exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) flow/extract.tcl \
  >& $build_dir/logs/5_5_extract.log
read_timing {SS FF} full
set ::clock_tree_built 1
read_spef $build_dir/5_5_swap.spef
read_mode_sdc full
set swapped {}
foreach round {1 2 3 4} {
  # Pins first, since a slack query frees the path ends under the loop.
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  set names {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_R$} [get_property $cell ref_name] -> base]} continue
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $base]} continue
    if {[get_property $pin slack_min] < 2 * $eco_hold_margin} continue
    lappend names [get_full_name $cell]
  }
  set names [lsort -unique $names]
  set count 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    regsub {_R$} [[$inst getMaster] getName] _L lvt
    $inst swapMaster [[ord::get_db] findMaster $lvt]
    lappend swapped $name
    incr count
  }
  puts "threshold swap round $round: $count cells to LVT"
  if {!$count} break
}
puts "cells swapped to LVT: [llength [lsort -unique $swapped]]"

# LISTED SWAPS
# Cells that the level's settings name (finish_vt_swaps) take the master given for each, of the
# same footprint and pins, for timing that only the flat analysis of both levels shows.
foreach {name master} $finish_vt_swaps {
  set inst [[ord::get_db_block] findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "finish: no cell $name or master $master for a listed swap"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] || \
      [lsort [lmap term [$old getMTerms] {$term getName}]] ne [lsort [lmap term [$new getMTerms] {$term getName}]]} {
    error "finish: $master does not share the footprint and pins of $name ([$old getName])"
  }
  $inst swapMaster $new
  puts "listed swap: $name from [$old getName] to $master"
}
report_worst_slack -max
report_worst_slack -min

# FILLERS
# Decap cells take the larger gaps first, plain fillers the rest. Each threshold voltage has its
# own implant, so the gaps next to cells of each flavour need fillers of that flavour.
set fillers {}
foreach flavour {L R SL} {
  foreach cell $filler_cells {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# NAMES
# A netlist cannot hold a net and an instance of one name. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# FINAL DATABASE AND NETLIST
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $build_dir/6_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, used at every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
