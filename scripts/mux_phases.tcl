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

# VERDICT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s mux phases %s %s shortest_high_ps %.2f shortest_low_ps %.2f floor_ps %.0f" \
  $verdict $mode $corner $shortest_high $shortest_low $phase_floor]
exit [expr {[llength $failures] ? 1 : 0}]
