source flow/platform.tcl
source scripts/handoff_common.tcl
sta::set_thread_count 2
suppress_msg 1212

proc fail {reason} {
  puts "FAIL hand-off SDC $::level $::mode $::corner: $reason"
  exit 1
}

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_sdc [need_file $::env(SDC)]
set netlist build/$level/6_final.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
need_file $netlist

# STANDALONE TEXT
# The integrator reads the file without the project's scripts or the sign-off tool.
set input [open $handoff_sdc]
set text [read $input]
close $input
foreach pattern {{^[ \t]*source\M} {/opt/signoff} {at_mean_arrival} {mean_clock_arrival} {::}} {
  if {[regexp -line -- "^.*$pattern.*\$" $text line]} {
    fail "needs the project's tools: $line"
  }
}

# LIBRARIES AND NETLIST
if {[catch {handoff_libs $level $mode $corner} libs]} {
  puts "FAIL hand-off SDC $level $mode $corner: cannot run, $libs"
  exit 2
}
foreach lib $libs {
  read_liberty [need_file $lib]
}
read_verilog $netlist
link_design $level

# READ
strict_queries
if {[catch {read_sdc $handoff_sdc} message]} {
  fail $message
}

# CHECK_SETUP
sta::redirect_string_begin
check_setup -verbose
set findings [string trim [sta::redirect_string_end]]
# The spare flops (flow/spares.py) have their clock pin tied low, so they are unclocked by design.
# Their pins, and a warning that names nothing else, are left out.
set kept {}
set section [list "" {} 0]
foreach line [concat [split $findings \n] [list "Warning: end"]] {
  if {[regexp {^Warning: } $line]} {
    lassign $section warning names spares
    if {[llength $names] || ($warning ne "" && !$spares)} {
      lappend kept $warning {*}$names
    }
    set section [list $line {} 0]
  } elseif {[regexp {^spare_\d+_flop/CLK$} [string trim $line]]} {
    lset section 2 1
  } elseif {[string trim $line] ne ""} {
    set names [lindex $section 1]
    lappend names $line
    lset section 1 $names
  }
}
set findings [join $kept \n]
if {$findings ne ""} {
  fail "check_setup is not clean:\n$findings"
}

# BOUNDS
# Every set_max_delay must cover at least one path.
foreach exception $::max_delays {
  set selection {}
  set names {}
  for {set index 0} {$index < [llength $exception]} {incr index} {
    set word [lindex $exception $index]
    if {$word in {-from -to -through}} {
      set objects [lindex $exception [incr index]]
      lappend selection $word $objects
      lappend names $word [lmap object $objects {
        expr {[catch {get_full_name $object} name] ? [get_name $object] : $name}
      }]
    }
  }
  if {![llength [find_timing_paths {*}$selection -path_delay max -group_path_count 1]]} {
    fail "set_max_delay $names covers no path"
  }
}

puts "PASS hand-off SDC $level $mode $corner: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs,\
  [llength [all_outputs]] outputs, [llength $::max_delays] max delays, check_setup clean"
