source flow/platform.tcl
source scripts/handoff_common.tcl
sta::set_thread_count 2
suppress_msg 1212

proc fail {reason} {
  puts "FAIL hand-off SDC $::level $::mode: $reason"
  exit 1
}

set level $::env(LEVEL)
set mode $::env(MODE)
set handoff_sdc $::env(OUTPUT)
set source_sdc [need_file sdc/$level.$mode.sdc]
set netlist [need_file build/$level/6_final.v]

# LIBRARIES
# The reference register is chosen at the slow and the fast corner together.
define_corners SS FF
foreach corner {SS FF} {
  if {[catch {handoff_libs $level $mode $corner} libs]} {
    fail $libs
  }
  foreach lib $libs {
    read_liberty -corner $corner [need_file $lib]
  }
}

# ROUTED DESIGN
# Parasitics of each corner where the views were written, else the flow's own extraction.
read_verilog $netlist
link_design $level
foreach corner {SS FF} {
  set spef build/$level/$level.$corner.spef
  if {![file exists $spef]} {
    set spef build/$level/6_final.spef
  }
  read_spef -corner $corner [need_file $spef]
  puts "parasitics $corner: $spef"
}

# PROJECT CONSTRAINTS
# Read as the sign-off run reads them, after the clock tree, with object queries that must match.
set ::clock_tree_built 1
strict_queries
if {[catch {source $source_sdc} message]} {
  fail "$source_sdc: $message"
}

# REFERENCE REGISTERS
# Each 'set NAME [at_mean_arrival CLOCK]' becomes the clock pin of the register nearest the mean
# arrival, so the written file needs neither the helper nor a timing session to resolve it.
set input [open $source_sdc]
set text [read $input]
close $input
set references {}
foreach {line name clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    fail "$clock has no propagated arrival at any register of $netlist"
  }
  set means [join [lmap corner {SS FF} {
    format "%s %.0f" $corner [mean_clock_arrival $clock $corner]
  }] {, }]
  dict set references $name [list $clock [get_full_name [lindex $words $at+1]] $means]
}

# PLAIN TEXT
# The block's SDC leaves out the input drivers only while its timing views are written, so that
# condition is dropped here and its body kept. Any other Tcl control flow has no plain form.
set lines [list "# Written by scripts/handoff_sdc.tcl from $source_sdc on $netlist" ""]
set in_view_condition 0
foreach line [split [string trimright $text] \n] {
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    continue
  }
  if {$line eq "if \{!\[info exists ::timing_view\]\} \{"} {
    while {[string match "#*" [lindex $lines end]] && ![regexp {^# [A-Z0-9 ]+$} [lindex $lines end]]} {
      set lines [lrange $lines 0 end-1]
    }
    set in_view_condition 1
    continue
  }
  if {$in_view_condition} {
    if {$line eq "\}"} {
      set in_view_condition 0
      continue
    }
    set line [regsub {^  } $line {}]
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    lassign [dict get $references $name] clock pin means
    lappend lines "# Register nearest the mean $clock arrival ($means ps)"
    lappend lines "set ${name}_reference \[get_pins {$pin}\]"
    continue
  }
  dict for {name reference} $references {
    set clock [lindex $reference 0]
    set line [string map [list "{*}\$$name " "-clock $clock -reference_pin \$${name}_reference "] $line]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|/opt/signoff|::|^\s*(if|foreach|for|while|proc|source)\M} $line]} {
    fail "$source_sdc: no plain form for: $line"
  }
  if {$line eq "" && [lindex $lines end] eq ""} {
    continue
  }
  lappend lines $line
}
if {$in_view_condition} {
  fail "$source_sdc: unterminated timing view condition"
}

# The block is routed, so its clocks are propagated and the reference pins carry the tree's delay.
set last_uncertainty [lsearch -all -glob $lines set_clock_uncertainty*]
if {![llength $last_uncertainty]} {
  fail "$source_sdc sets no clock uncertainty"
}
set lines [linsert $lines [expr {[lindex $last_uncertainty end] + 1}] \
  "# Routed block: clocks propagated" "set_propagated_clock \[all_clocks\]"]

file mkdir [file dirname $handoff_sdc]
set output [open $handoff_sdc w]
puts $output [join $lines \n]
close $output
dict for {name reference} $references {
  lassign $reference clock pin means
  puts "$clock: mean arrival $means ps, reference $pin"
}
puts "WROTE $handoff_sdc"
