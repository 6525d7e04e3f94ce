source flow/common.tcl

# The trial writes into its own folder and leaves the released database as it is.
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

read_db $::env(ECO_START)
read_timing {SS FF}
set ::clock_tree_built 1
set_wire_parasitics
set block [ord::get_db_block]

# EDIT COMMANDS
# The edit script from flow/metal_eco.py calls these with database names.
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_release_inst {name} { [eco_inst $name] setDoNotTouch 0 }
proc eco_keep_inst {name} { [eco_inst $name] setDoNotTouch 1 }
proc eco_release_net {name} { [eco_net $name] setDoNotTouch 0 }
proc eco_keep_net {name} { [eco_net $name] setDoNotTouch 1 }
proc eco_create {name} { odb::dbNet_create $::block $name }
proc eco_destroy {name} { odb::dbNet_destroy [eco_net $name] }

proc eco_disconnect {inst pin} {
  [[eco_inst $inst] findITerm $pin] disconnect
}

proc eco_connect {inst pin net} {
  set iterm [[eco_inst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_net $net]
}

# ROUTING RESOURCES
set_routing_layers -signal M2-$top_layer -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The global router takes its clock nets from the timer's clocks (see the global route stage).
read_flow_sdc_on_parasitics full {estimate_parasitics -placement}

# RECONNECTIONS
# Only connections change: no cell is added, moved or resized, so the base layers stand.
set before [llength [$block getInsts]]
global_route -start_incremental
source $::env(ECO_EDITS)
set rerouted 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# Pins that an earlier attempt left without an access point (DRT-1231): their nets are routed
# again too, as in the timing ECO.
if {[info exists ::env(ECO_NO_ACCESS_PINS)]} {
  foreach name [split [string trim $::env(ECO_NO_ACCESS_PINS)] " "] {
    if {$name eq ""} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "ECO: no pin $name in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      puts "ECO: net [$net getName] of $name to route again"
    }
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
if {[llength [$block getInsts]] != $before} {
  error "ECO: the instance count changed from $before to [llength [$block getInsts]]"
}

# Every net without wires needs guides for the detailed router.
set unwired 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} continue
  incr unwired
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "ECO: wires of $rerouted nets removed, $unwired nets without wires, [llength $unguided] of them without guides"
if {[llength $unguided]} {
  error "ECO: nets without guides after the incremental global route: [lrange $unguided 0 9]"
}

# With ECO_GLOBAL_ONLY the trial stops here, where a detailed route does not fit its time.
if {[info exists ::env(ECO_GLOBAL_ONLY)]} {
  write_db $eco_dir/6_eco_grt.odb
  exit
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt

# FINISH
# The fill of the released database stands, since no cell moved. The rest is the finishing stage's.
global_connect
check_placement -verbose
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"
set fillers {}
foreach flavour {L R SL} {
  foreach cell $filler_cells {
    lappend fillers [regsub {_L$} $cell _$flavour]
  }
}
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $eco_dir/6_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
