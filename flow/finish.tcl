source flow/common.tcl

read_db $build_dir/5_4_eco.odb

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
