source flow/platform.tcl
sta::set_thread_count 2

# Settings come from the environment, with the final files of both levels as defaults.
proc argument {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A check that cannot run fails, and says why on its last line.
proc cannot_run {reason} {
  puts "FAIL cannot run: $reason"
  exit 2
}

proc need_file {path} {
  if {![file readable $path]} {
    cannot_run "missing file $path"
  }
  return $path
}

set mode [argument MODE full]
set corner [argument CORNER SS]
if {$mode ni {full low shift}} {
  cannot_run "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  cannot_run "unknown corner $corner"
}
set top_netlist [need_file [argument TOP_NETLIST build/trc_top/6_final.v]]
set port_netlist [need_file [argument PORT_NETLIST build/trc_port/6_final.v]]
set top_spef [need_file [argument TOP_SPEF build/trc_top/6_final.spef]]
set port_spef [need_file [argument PORT_SPEF build/trc_port/6_final.spef]]
set top_sdc [need_file [argument TOP_SDC sdc/trc_top.$mode.sdc]]
set port_sdc [need_file [argument PORT_SDC sdc/trc_port.$mode.sdc]]

# LIBRARIES
# One corner per session. The SRAM views are typical only and take the derate set in the SDC.
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $sram_libs] {
  read_liberty [need_file $lib]
}

# NETLISTS
foreach netlist [list $port_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    cannot_run "$netlist: $message"
  }
}
if {![link_design trc_top]} {
  cannot_run "trc_top does not link"
}

set ports [lsort [lmap cell [get_cells -quiet -filter "ref_name == trc_port" *] {get_full_name $cell}]]
if {$ports ne {u_port0 u_port1 u_port2 u_port3}} {
  cannot_run "the top holds port copies {$ports}, not u_port0 to u_port3"
}

# Every leaf cell must have a Liberty model, or its paths would vanish from the analysis.
# Taps, fill and decaps have none and carry no signal.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|FILLERxp|DECAP)} $master]} continue
  lappend black_boxes "[get_full_name $cell] ($master)"
}
if {[llength $black_boxes]} {
  cannot_run "[llength $black_boxes] cells without a timing model, such as [lrange $black_boxes 0 2]"
}

# PARASITICS
if {[catch {read_spef $top_spef} message]} {
  cannot_run "$top_spef: $message"
}
foreach port $ports {
  if {[catch {read_spef -path $port $port_spef} message]} {
    cannot_run "$port_spef under $port: $message"
  }
}

# CONSTRAINTS
# The clock tree is built, so the budgets in the SDC count from propagated arrivals.
set ::clock_tree_built 1
if {[catch {read_sdc $top_sdc} message]} {
  cannot_run "$top_sdc: $message"
}

# The top's constraints select the clock of its own mux only. Each port copy takes the
# selection that the port's own constraints make for the mode, applied under its instance.
set selections 0
set handle [open $port_sdc]
set port_lines [split [read $handle] \n]
close $handle
foreach line $port_lines {
  if {![string match set_disable_timing* $line]} continue
  if {![regexp {^set_disable_timing (-from \S+ -to \S+) \[get_cells (\S+)\]$} $line -> arcs name]} {
    cannot_run "unparsed line in $port_sdc: $line"
  }
  foreach port $ports {
    set cells [get_cells -quiet $port/$name]
    if {![llength $cells]} {
      cannot_run "$port/$name from $port_sdc matches no cell"
    }
    set_disable_timing {*}$arcs $cells
  }
  incr selections
}
if {!$selections} {
  cannot_run "$port_sdc disables no clock leg"
}
set_propagated_clock [all_clocks]

# The timer times a port load that the constraints set wrongly until the parasitics are read again.
if {[catch {read_spef $top_spef} message]} {
  cannot_run "$top_spef: $message"
}
foreach port $ports {
  if {[catch {read_spef -path $port $port_spef} message]} {
    cannot_run "$port_spef under $port: $message"
  }
}

# A loaded net without parasitics would be timed as an ideal wire. Drivers with no load, such as
# unused outputs and unconnected scan inputs, have no net to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation_lines 0] -> unannotated]} {
  cannot_run "unparsed parasitic annotation report: [lindex $annotation_lines 0]"
}
set loaded {}
foreach line [lrange $annotation_lines 1 $unannotated] {
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    cannot_run "unparsed parasitic annotation line: $line"
  }
  if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    lappend loaded $name
  }
}
foreach line [lrange $annotation_lines [expr {$unannotated + 1}] end] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial] && $partial > 0} {
    cannot_run "$partial drivers have partial parasitics"
  }
}
if {[llength $loaded]} {
  cannot_run "[llength $loaded] loaded nets have no parasitics, such as [lrange $loaded 0 2]"
}

puts "design: $top_netlist with $ports of $port_netlist, mode $mode, corner $corner"
puts "parasitics: $top_spef, $port_spef under each port"
puts "constraints: $top_sdc, and the clock selection of $port_sdc in each port"

# CLOCK MUXES
# The top mux is flattened into the top's netlist, and each port's mux into the port's.
set muxes [list top u_clocks.u_clock_mux]
foreach port $ports {
  lappend muxes $port $port/u_clock_mux
}

# The output of a clock mux is the one pin of its cells that carries the clock and drives a
# load outside the mux. The flow's root buffer takes the mux's name but stands after its output.
# At the top the flow's root delay chain leaves the mux ahead of its test mux and comes back into
# it, so a load on the chain counts as inside the mux.
proc mux_output {mux clock} {
  set cells {}
  foreach cell [get_cells -quiet [list $mux.* $mux/*]] {
    if {![string match *u_root_buffer [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {![llength $cells]} {
    cannot_run "no cell of $mux was found"
  }
  set outputs {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
      set name [get_full_name $load]
      if {[string match *_root_delay_*/* $name]} continue
      if {[string match *u_root_buffer/* $name] || \
          (![string match $mux.* $name] && ![string match $mux/* $name])} {
        lappend outputs $pin
        break
      }
    }
  }
  if {[llength $outputs] != 1} {
    cannot_run "$mux has [llength $outputs] outputs that carry $clock out of the mux"
  }
  return [lindex $outputs 0]
}

# Clock pins must carry exactly the expected clock, or a missing clock selection would mix two
# clocks into the arrivals.
proc check_clocks {pin clock} {
  set clocks [lsort [lmap item [get_property $pin clocks] {get_name $item}]]
  if {$clocks ne [list $clock]} {
    cannot_run "[get_full_name $pin] carries clocks {$clocks}, not $clock alone"
  }
}
