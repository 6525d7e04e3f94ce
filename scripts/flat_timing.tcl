source scripts/flat_timing_design.tcl

# WORST PATHS
# Setup is judged at SS and hold at both corners, as for each level alone.
set kinds {min hold}
if {$corner eq "SS"} {
  set kinds {max setup min hold}
}

set figures {}
set failed 0
foreach {delay kind} $kinds {
  set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
  set ends [lrange $ends 0 4]
  if {![llength $ends]} {
    cannot_run "no $kind path was found"
  }
  set worst [expr {[[lindex $ends 0] slack] * 1e12}]

  puts "\n$kind at $corner in $mode, five worst paths:"
  puts "    slack  launch     capture    endpoint"
  foreach path_end $ends {
    if {![regexp {^\S+ \S+ \S+ (\S+) } [[$path_end path] tag] -> launch]} {
      set launch "-"
    }
    set capture [$path_end target_clk]
    set capture [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]
    puts [format "%9.1f  %-10s %-10s %s" [expr {[$path_end slack] * 1e12}] $launch $capture \
      [get_full_name [[$path_end path] pin]]]
  }
  puts ""
  sta::report_path_ends $ends

  lappend figures ${kind}_ps [format %.1f $worst]
  if {$worst < 0} {
    set failed 1
  }
}

# VERDICT
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "$verdict flat timing $mode $corner [join $figures { }]"
exit $failed
