source flow/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb
read_timing {SS FF} $mode
if {[info exists ::env(SDC_FILE)]} {
  source flow/strict_sdc.tcl
  read_sdc $::env(SDC_FILE)
  strict_sdc_done
} else {
  read_flow_sdc $mode 0
}
set_wire_parasitics
estimate_parasitics -placement

set report_path $report_dir/$stage.$mode.timing
if {[info exists ::env(REPORT)]} {
  set report_path $::env(REPORT)
}
set report [open $report_path w]

# CONSTRAINT CHECKS
# check_setup must be clean: no unclocked register, unconstrained endpoint, port without a
# delay, loop or register with two clocks.
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
puts $report "check_setup:\n$findings"
# The spare flops (flow/spares.py) have their clock pin tied low, so they are unclocked by design.
set failures {}
set section ""
set findings_by_section {}
set spares_only {}
foreach line [split $findings \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    dict set findings_by_section $section {}
    dict set spares_only $section 0
    continue
  }
  set name [string trim $line]
  if {[regexp {^spare_\d+_flop/CLK$} $name]} {
    dict set spares_only $section 1
  } elseif {$name ne ""} {
    dict lappend findings_by_section $section $name
  }
}
dict for {section names} $findings_by_section {
  if {![llength $names] && [dict get $spares_only $section]} continue
  lappend failures "check_setup is not clean: $section (such as [lrange $names 0 2])"
}

# Every max-delay exception must cover at least one path.
foreach exception $::strict_exceptions {
  set selection {}
  for {set index 0} {$index < [llength $exception]} {incr index} {
    set word [lindex $exception $index]
    if {$word in {-from -to -through}} {
      lappend selection $word [lindex $exception [incr index]]
    }
  }
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -corner SS]
  if {![llength $paths]} {
    lappend failures "set_max_delay $exception matches no path"
  }
}

# Every path between two different clocks must be bounded by an exception, since all clocks of
# this design are asynchronous to each other.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} continue
    # The worst path of each path group: bounded paths fall in the path delay group, and an
    # unbounded one in the capturing clock's group.
    set ends [find_timing_paths -from $launch -to $capture -path_delay max -corner SS \
      -group_path_count 1 -endpoint_path_count 1]
    foreach path_end $ends {
      if {![$path_end is_path_delay]} {
        lappend failures "crossing [get_name $launch] -> [get_name $capture] has no bound"
        break
      }
    }
  }
}

# PATH DETAILS
# Start, end, cells between them and the unit of each end, for the worst endpoints.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc describe {path_end} {
  set pins [[$path_end path] pins]
  set end [lindex $pins 0]
  set depth 0
  set start $end
  foreach pin [lrange $pins 1 end] {
    set start $pin
    if {[$pin is_top_level_port]} break
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin direction] eq "output"} {
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG|fake)} $cell] || ![string match *ASAP7* $cell]} break
      incr depth
    }
  }
  return [format "%9.1f  %3d  %-14s %-14s %s -> %s" [expr {[$path_end slack] * 1e12}] $depth \
    [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}

# Path ends are freed by the next search, so each list is described before the next one is made.
proc survey {kind corner count} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set ranked {}
  foreach path_end $ends {
    lappend ranked [list [expr {[$path_end slack] * 1e12}] [describe $path_end]]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
  return [list [expr {[llength $ranked] ? [lindex $ranked 0 0] : 0.0}] [lmap item $ranked {lindex $item 1}]]
}

# Failing endpoints: their count, total slack and a count by the units at their two ends.
proc totals {kind corner} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  set units {}
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    set total [expr {$total + $slack}]
    set pins [[$path_end path] pins]
    set start [lindex $pins end]
    foreach pin [lrange $pins 1 end] {
      set start $pin
      if {[$pin is_top_level_port] || [get_property $pin direction] eq "output"
          && [regexp {^(DFF|SDF|ASYNC|fake)|^trc_} [get_property [get_cells -of_objects $pin] ref_name]]} {
        break
      }
    }
    set key "[unit_of $start] -> [unit_of [lindex $pins 0]]"
    if {[dict exists $units $key]} {
      lassign [dict get $units $key] count worst
      dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set units $key [list 1 $slack]
    }
  }
  return [list [llength $ends] $total $units]
}

set core_clock [dict get {full clk_dbg low clk_aon shift scan_clk} $mode]
set period [get_property [get_clocks $core_clock] period]

lassign [survey max SS 20] setup_worst setup_lines
lassign [survey min FF 10] hold_worst hold_lines
lassign [totals max SS] setup_count setup_total setup_units
lassign [totals min FF] hold_count hold_total hold_units

puts $report "\nsetup at SS, worst endpoints:"
puts $report "    slack  depth  start unit     end unit       start -> end"
puts $report [join $setup_lines \n]
puts $report "\nfailing setup endpoints by unit (start -> end: count, worst ps):"
dict for {key value} $setup_units {
  puts $report [format "  %-40s %6d %9.1f" $key {*}$value]
}
puts $report "\nhold at FF, worst endpoints:"
puts $report [join $hold_lines \n]
puts $report "\nfailing hold endpoints by unit (start -> end: count, worst ps):"
dict for {key value} $hold_units {
  puts $report [format "  %-40s %6d %9.1f" $key {*}$value]
}
puts $report "\nworst setup path at SS:"
sta::redirect_string_begin
report_checks -path_delay max -corner SS -fields {fanout cap slew} -digits 1
puts $report [sta::redirect_string_end]

set summary [format "summary %s %s %s period_ps %.0f setup_wns_ps %.1f setup_tns_ps %.1f setup_failing %d hold_wns_ps %.1f hold_tns_ps %.1f hold_failing %d setup_pct_of_period %.1f" \
  $level $stage $mode $period $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count \
  [expr {100.0 * $setup_worst / $period}]]
puts $report $summary
foreach failure $failures {
  puts $report "FAIL: $failure"
}
close $report
puts $summary
if {[llength $failures]} {
  error "constraint checks failed in mode $mode: [join $failures {; }]"
}
