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

# STAGES OF THE SHORTEST HIGH PHASE
# The path is walked back from the mux output, each time to the input of the driving cell that
# carries the clock, the latest where several do, so every stage's share of the lost phase can be
# read off.
proc phase_of {pin} {
  set high_early [expr {[get_property $pin arrival_min_fall] - [get_property $pin arrival_min_rise]}]
  set high_late [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
    [expr {min($high_early, $high_late)}]]
}

proc clock_input {pin clock} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    return ""
  }
  if {[get_full_name $driver] ne [get_full_name $pin]} {
    return $driver
  }
  set best ""
  set best_arrival -Inf
  foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {$clock ni [lmap item [get_property $input clocks] {get_name $item}]} continue
    set input_arrival [get_property $input arrival_max_rise]
    if {$input_arrival > $best_arrival} {
      set best $input
      set best_arrival $input_arrival
    }
  }
  return $best
}

set shortest_mux ""
set shortest_stage_high Inf
foreach {group mux} $muxes {
  set high [lindex [phase_of [mux_output $mux $clock]] 2]
  if {$high < $shortest_stage_high} {
    set shortest_stage_high $high
    set shortest_mux $mux
  }
}
set stages {}
set pin [mux_output $shortest_mux $clock]
while {$pin ne "" && [llength $stages] < 64} {
  set stages [linsert $stages 0 $pin]
  set pin [clock_input $pin $clock]
}
puts "\nstages of $shortest_mux from the clock pin (ps, late arrivals; an inverted pin's low phase"
puts "carries the clock's high phase):"
puts [format "%-64s %-28s %9s %9s %9s %9s" pin cell rise fall phase change]
set previous ""
foreach pin $stages {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set phase [expr {abs($fall - $rise)}]
  set cell ""
  if {[get_cells -quiet -of_objects $pin] ne ""} {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  }
  set change [expr {$previous eq "" ? 0.0 : $phase - $previous}]
  puts [format "%-64s %-28s %9.2f %9.2f %9.2f %9.2f" [get_full_name $pin] $cell $rise $fall $phase $change]
  set previous $phase
}

# VERDICT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s mux phases %s %s shortest_high_ps %.2f shortest_low_ps %.2f floor_ps %.0f" \
  $verdict $mode $corner $shortest_high $shortest_low $phase_floor]
exit [expr {[llength $failures] ? 1 : 0}]
