source scripts/flat_timing_design.tcl

if {$mode ni {full low}} {
  cannot_run "mux phases are measured in full and low modes, not $mode"
}
set clock [dict get {full clk_dbg low clk_aon} $mode]
set period [get_property [get_clocks $clock] period]

# Pulse floor of the specification, Targets
set phase_floor 500.0

sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

# PHASES AT EACH MUX OUTPUT
# Arrivals are absolute, so a fall arrival holds the clock's fall edge. Both edges pass through
# the same cells, so the phase is taken within the early analysis and within the late one,
# never from an early edge against a late one.
puts "\nclock mux output phases of $clock in $mode at $corner (ps):"
puts [format "%-10s %-48s %9s %9s %9s %9s %9s %9s" mux output rise_early fall_early rise_late \
  fall_late high low]
set shortest_high Inf
set shortest_low Inf
set failures {}
foreach {group mux} $muxes {
  set pin [mux_output $mux $clock]
  check_clocks $pin $clock
  set rise_early [get_property $pin arrival_min_rise]
  set fall_early [get_property $pin arrival_min_fall]
  set rise_late [get_property $pin arrival_max_rise]
  set fall_late [get_property $pin arrival_max_fall]
  set high_early [expr {$fall_early - $rise_early}]
  set high_late [expr {$fall_late - $rise_late}]
  set high [expr {min($high_early, $high_late)}]
  set low [expr {$period - max($high_early, $high_late)}]
  puts [format "%-10s %-48s %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $group [get_full_name $pin] \
    $rise_early $fall_early $rise_late $fall_late $high $low]
  set shortest_high [expr {min($shortest_high, $high)}]
  set shortest_low [expr {min($shortest_low, $low)}]
  if {$high < $phase_floor} {
    lappend failures [format "%s high phase %.2f ps" $group $high]
  }
  if {$low < $phase_floor} {
    lappend failures [format "%s low phase %.2f ps" $group $low]
  }
}
foreach failure $failures {
  puts "miss: $failure"
}

# STAGES OF THE WORST MUX
# The mux with the shortest phase, high or low, is walked back from its output to the top's clock
# pin, across the port boundary, each time to the input of the driving cell that carries the clock
# (the latest where several do). At an inverted pin the low phase carries the clock's high phase,
# so the columns give the width of the phase that the clock's high phase became. Both the early and
# the late analysis are listed, since the verdict takes the shorter phase of either.
proc phases_of {pin} {
  set high_early [expr {[get_property $pin arrival_min_fall] - [get_property $pin arrival_min_rise]}]
  set high_late [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
  return [list $high_early $high_late]
}

proc carries {pin clock} {
  return [expr {$clock in [lmap item [get_property $pin clocks] {get_name $item}]}]
}

proc clock_input {pin clock} {
  set best ""
  set best_arrival -Inf
  foreach input [get_fanin -to $pin -flat -pin_levels 1] {
    if {[get_full_name $input] eq [get_full_name $pin]} continue
    if {[get_ports -quiet [get_full_name $input]] ne "" && [get_pins -quiet [get_full_name $input]] eq ""} {
      continue
    }
    if {![carries $input $clock]} continue
    set input_arrival [get_property $input arrival_max_rise]
    if {$input_arrival > $best_arrival} {
      set best $input
      set best_arrival $input_arrival
    }
  }
  return $best
}

set worst_mux ""
set worst_phase Inf
foreach {group mux} $muxes {
  lassign [phases_of [mux_output $mux $clock]] high_early high_late
  set shorter [expr {min($high_early, $high_late, $period - $high_early, $period - $high_late)}]
  if {$shorter < $worst_phase} {
    set worst_phase $shorter
    set worst_mux $mux
  }
}
set stages {}
set pin [mux_output $worst_mux $clock]
while {$pin ne "" && [llength $stages] < 200} {
  set stages [linsert $stages 0 $pin]
  set pin [clock_input $pin $clock]
}
if {[llength $stages] < 2} {
  cannot_run "the clock path of $worst_mux could not be walked back"
}
puts [format "\nstages of %s from the clock pin at %s (ps; phase: the clock's high phase at each pin):" \
  $worst_mux $corner]
puts [format "%-64s %-26s %9s %9s %9s %9s %8s %8s" pin cell rise_late fall_late phase_early phase_late \
  change_early change_late]
set previous {}
foreach pin $stages {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set phases [lmap phase [phases_of $pin] {expr {abs($phase)}}]
  set cell ""
  if {[get_cells -quiet -of_objects $pin] ne ""} {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  }
  set changes {0.0 0.0}
  if {[llength $previous]} {
    set changes [lmap now $phases before $previous {expr {$now - $before}}]
  }
  puts [format "%-64s %-26s %9.2f %9.2f %9.2f %9.2f %8.2f %8.2f" [get_full_name $pin] $cell $rise $fall \
    {*}$phases {*}$changes]
  set previous $phases
}
lassign $previous phase_early phase_late
lassign [lmap phase [phases_of [lindex $stages 0]] {expr {abs($phase)}}] first_early first_late
puts [format "stage total of %s: %.2f ps early, %.2f ps late" $worst_mux [expr {$phase_early - $first_early}] \
  [expr {$phase_late - $first_late}]]

# VERDICT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s mux phases %s %s shortest_high_ps %.2f shortest_low_ps %.2f floor_ps %.0f" \
  $verdict $mode $corner $shortest_high $shortest_low $phase_floor]
exit [expr {[llength $failures] ? 1 : 0}]
