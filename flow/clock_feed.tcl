# CLOCK FEED AND ROOT DELAYS
# Every tree gets a delay chain at its root that brings its registers' mean arrival to the core's
# target, so that the domains stay within the skew target of each other in the shift mode, where
# every root takes scan_clk. At the top, each port clock pin also gets a chain from its top pin that
# makes up the port's own latency to the same target. All of it is counted at the slow corner.

proc read_latency {mode} {
  set latency {}
  set file [open build/trc_port/trc_port.latency.$mode.SS]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set latency {*}$line
    }
  }
  close $file
  return $latency
}

proc pin_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "$pin has no clock arrival"
  }
  return $arrival
}

# A chain of delay buffers, from the driver of a net to the given loads, placed on a line between
# two points and legalized later.
proc delay_chain {name source_net loads count from to} {
  global delay_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_buffer]
  lassign $from x0 y0
  lassign $to x1 y1
  set previous $source_net
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {($index + 1.0) / ($count + 1.0)}]
    set inst [odb::dbInst_create $block $master ${name}_$index]
    set net [odb::dbNet_create $block ${name}_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
    $inst setPlacementStatus PLACED
    set previous $net
  }
  foreach load $loads {
    $load disconnect
    $load connect $previous
  }
}

proc remove_chain {name count} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_destroy [$block findInst ${name}_$index]
  }
  for {set index 0} {$index < $count} {incr index} {
    odb::dbNet_destroy [$block findNet ${name}_$index]
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
estimate_parasitics -placement

# ROOT DELAYS
# Each chain sits between a root mux output and the tree that the builder grew from it. A target
# is either in ps or the mean arrival of another clock's registers.
foreach {root_pin clock target} $root_delays {
  if {![string is double $target]} {
    set target [mean_clock_arrival $target SS]
  }
  set name [string map {. _ / _} $root_pin]_delay
  set root_net [[$block findITerm $root_pin] getNet]
  set root_loads {}
  foreach load [$root_net getITerms] {
    if {[$load isInputSignal]} {
      lappend root_loads $load
    }
  }
  set bare [mean_clock_arrival $clock SS]
  set from [centre [[[$root_net getFirstOutput] getInst] getBBox]]
  set to [centre [[[lindex $root_loads 0] getInst] getBBox]]
  set step $delay_step
  set count 0
  foreach attempt {1 2} {
    remove_chain $name $count
    set count [expr {max(0, int(round(($target - $bare) / $step)))}]
    delay_chain $name $root_net $root_loads $count $from $to
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock SS]
    if {$count > 0} {
      set step [expr {max(5.0, ($mean - $bare) / $count)}]
    }
  }
  puts [format "%s root: target %.1f ps, %d delay buffers, mean arrival %.1f ps before and %.1f ps after" \
    $clock $target $count $bare $mean]
}

# PORT FEEDS
# Each port clock pin is fed from its top pin through a chain that brings the pin's arrival to
# the insertion delay less the port's own latency. The scan clock follows clk_dbg, whose path
# through the two muxes it shares, and the ring clock follows the top's ring registers. The chain
# is built once from the nominal step and once more from the step that it measured.

if {![llength $port_clocks]} {
  return
}
set full_latency [read_latency full]
set low_latency [read_latency low]
set ring_target [expr {[mean_clock_arrival clk_ring SS] - [dict get $full_latency clk_ring]}]
set targets [dict create \
  clk_dbg [expr {$core_insertion - [dict get $full_latency clk_dbg]}] \
  clk_aon [expr {$core_insertion - [dict get $low_latency clk_aon]}] \
  scan_clk [expr {$core_insertion - [dict get $full_latency clk_dbg]}] \
  clk_ring $ring_target]
foreach entry $port_clocks {
  lassign $entry iterm net_name
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set pin_path [$inst getName]/$pin_name
  set name [$inst getName]_${pin_name}_feed
  set source [$block findNet $net_name]
  set target [dict get $targets $pin_name]
  set from [centre [[$block findBTerm $net_name] getBBox]]
  set to [centre [$iterm getBBox]]
  $iterm connect $source
  estimate_parasitics -placement
  set bare [pin_arrival $pin_path]
  set step $delay_step
  set count 0
  foreach attempt {1 2} {
    remove_chain $name $count
    set count [expr {max(0, int(round(($target - $bare) / $step)))}]
    delay_chain $name $source [list $iterm] $count $from $to
    estimate_parasitics -placement
    set arrival [pin_arrival $pin_path]
    if {$count > 0} {
      set step [expr {max(5.0, ($arrival - $bare) / $count)}]
    }
  }
  puts [format "%s: target %.1f ps, %d delay buffers, arrival %.1f ps" $pin_path $target $count $arrival]
}
