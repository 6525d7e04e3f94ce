source scripts/flat_timing_design.tcl

if {$mode ni {full low}} {
  cannot_run "core clock arrivals are measured in full and low modes, not $mode"
}
set clock [dict get {full clk_dbg low clk_aon} $mode]
set period [get_property [get_clocks $clock] period]

# Limits of the specification, Clock structure
set port_skew_limit 80.0
set hierarchy_skew_limit 100.0
set insertion_target 600.0
set insertion_margin 50.0

sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

# ACTIVE EDGES
# The edge of a register's clock pin that launches its output, read from its Liberty arcs.
proc active_edge {pin} {
  global active_edges
  set lib_cell [get_property [get_cells -of_objects $pin] liberty_cell]
  set key "[get_name $lib_cell]/[get_property $pin lib_pin_name]"
  if {![info exists active_edges($key)]} {
    set active_edges($key) ""
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] ne "Reg Clk to Q" && [$arc_set role] ne "Latch En to Q"} continue
      if {[get_name [$arc_set from]] ne [get_property $pin lib_pin_name]} continue
      set active_edges($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      break
    }
  }
  return $active_edges($key)
}

# CORE REGISTERS
# Every register whose clock comes through a core mux. SRAM clock pins are listed apart. The arrival is taken midway between the
# early and late analysis, from the top clock pin to the register's clock pin.
foreach pin [all_registers -clock_pins] {
  set is_register([get_full_name $pin]) 1
}

set arrivals {}
set macro_pins {}
foreach {group mux} $muxes {
  set output [mux_output $mux $clock]
  set others {}
  foreach pin [get_fanout -from $output -flat -endpoints_only] {
    set name [get_full_name $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      lappend macro_pins $name
      continue
    }
    if {![info exists is_register($name)]} {
      lappend others $name
      continue
    }
    check_clocks $pin $clock
    set edge [active_edge $pin]
    if {$edge eq ""} {
      cannot_run "no clock-to-output arc found for $name"
    }
    set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    dict lappend arrivals $group [expr {($early + $late) / 2.0 - $edge_time}]
  }
  if {![dict exists $arrivals $group]} {
    cannot_run "no register is clocked through $mux"
  }
  if {[llength $others]} {
    puts "note: $mux also reaches [llength $others] endpoints that are no register clock pins, such as [lrange $others 0 2]"
  }
}

proc statistics {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# REPORT
puts "\ncore clock $clock in $mode at $corner, arrival from the top clock pin (ps):"
puts [format "%-10s %7s %9s %9s %9s %9s %7s" group registers min mean max skew limit]
set all {}
set failures {}
set worst_port_skew 0.0
foreach {group mux} $muxes {
  set values [dict get $arrivals $group]
  lappend all {*}$values
  lassign [statistics $values] count low mean high skew
  set limit "-"
  if {$group ne "top"} {
    set limit $port_skew_limit
    set worst_port_skew [expr {max($worst_port_skew, $skew)}]
    if {$skew > $port_skew_limit} {
      lappend failures "$group skew [format %.1f $skew] ps"
    }
  }
  puts [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %7s" $group $count $low $mean $high $skew $limit]
}
lassign [statistics $all] total earliest average latest hierarchy_skew
puts [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %7.0f" all $total $earliest $average $latest $hierarchy_skew \
  $hierarchy_skew_limit]
if {$hierarchy_skew > $hierarchy_skew_limit} {
  lappend failures "hierarchy skew [format %.1f $hierarchy_skew] ps"
}

# The insertion delay is a slow-corner figure, like the other targets. At the fast corner only the
# skew is judged.
if {$corner eq "SS"} {
  set outside 0
  foreach value $all {
    if {abs($value - $insertion_target) > $insertion_margin} {
      incr outside
    }
  }
  puts "insertion target $insertion_target ps, plus or minus $insertion_margin ps: $outside registers outside"
  if {$outside} {
    lappend failures "$outside registers outside the insertion window"
  }
} else {
  puts "insertion not judged at $corner"
}

if {[llength $macro_pins]} {
  set values {}
  foreach name $macro_pins {
    set pin [get_pins $name]
    lappend values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  lassign [statistics $values] count low mean high skew
  puts [format "SRAM clock pins, not judged: %d, arrival %.1f to %.1f ps" $count $low $high]
}
foreach failure $failures {
  puts "miss: $failure"
}

# VERDICT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s clock skew %s %s port_skew_ps %.1f hierarchy_skew_ps %.1f insertion_ps %.1f to %.1f" \
  $verdict $mode $corner $worst_port_skew $hierarchy_skew $earliest $latest]
exit [expr {[llength $failures] ? 1 : 0}]
