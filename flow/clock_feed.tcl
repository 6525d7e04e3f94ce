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
    set net [odb::dbNet_create $block ${name}_net_$index]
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
    odb::dbNet_destroy [$block findNet ${name}_net_$index]
  }
}

# The mean arrival at the registers that a root's tree reaches, at the slow corner. The clock
# mux's own flops sit ahead of the root and are left out.
proc tree_mean {clock root_net} {
  set sinks {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        dict set sinks [$inst getName] 1
      }
    }
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set total 0.0
  set count 0
  dict for {pin corners} $pins {
    if {![dict exists $sinks [get_full_name [get_cells -of_objects $pin]]]} continue
    if {![dict exists $corners SS]} continue
    set total [expr {$total + [dict get $corners SS]}]
    incr count
  }
  if {!$count} {
    error "no register of $clock below [$root_net getName]"
  }
  set ::tree_count $count
  return [expr {[sta::time_sta_ui [expr {$total / $count}]]}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
estimate_parasitics -placement

# ROOT DELAYS
# Each chain sits between a root mux output and the tree that the builder grew from it. A target
# is either in ps or the mean arrival of another clock's registers.
set root_nets {}
foreach {clock root_pin} $clock_roots {
  dict set root_nets $clock [[$block findITerm $root_pin] getNet]
}
foreach {clock target} $root_delays {
  if {![string is double $target]} {
    set target [tree_mean $target [dict get $root_nets $target]]
  }
  set name ${clock}_root_delay
  set root_net [dict get $root_nets $clock]
  set root_loads {}
  foreach load [$root_net getITerms] {
    if {[$load isInputSignal]} {
      lappend root_loads $load
    }
  }
  set bare [tree_mean $clock $root_net]
  set from [centre [[[$root_net getFirstOutput] getInst] getBBox]]
  set to [centre [[[lindex $root_loads 0] getInst] getBBox]]
  set step $delay_step
  set count 0
  foreach attempt {1 2 3 4} {
    remove_chain $name $count
    set count [expr {max(0, int(round(($target - $bare) / $step)))}]
    delay_chain $name $root_net $root_loads $count $from $to
    estimate_parasitics -placement
    set mean [tree_mean $clock $root_net]
    if {!$count || abs($mean - $target) < $delay_step / 2.0} break
    set step [expr {max(5.0, ($mean - $bare) / $count)}]
  }
  puts [format "%s root: target %.1f ps, %d delay buffers, mean arrival %.1f ps before and %.1f ps after" \
    $clock $target $count $bare $mean]
}

# PORT FEEDS
# Each port clock pin is fed from its top pin through a chain that brings the pin's arrival to
# the insertion delay less the port's own latency. The scan clock follows the top's registers in
# the shift mode, and the ring clock follows the top's ring registers. The chain
# is built from the nominal step and rebuilt from the step that it measured, up to four times.

if {![llength $port_clocks]} {
  return
}
set full_latency [read_latency full]
set low_latency [read_latency low]
# The ports follow the top's own registers where the top's tree alone is longer than the target,
# since skew across the hierarchy is the harder limit.
set core_mean [expr {max($core_insertion, [tree_mean clk_dbg [dict get $root_nets clk_dbg]])}]
set targets [dict create \
  clk_dbg [expr {$core_mean - [dict get $full_latency clk_dbg]}] \
  clk_aon [expr {$core_mean - [dict get $low_latency clk_aon]}] \
  clk_ring [expr {[tree_mean clk_ring [dict get $root_nets clk_ring]] - [dict get $full_latency clk_ring]}]]
set dbu [$block getDbUnitsPerMicron]

# SHIFT TARGET
# In the shift mode every root takes scan_clk at its test mux, so a root's registers move by the
# difference between the scan clock's and the functional clock's arrival at that mux. A probe clock
# on the stopped scan_clk pin gives the first. The ports' scan pins follow the registers' mean over
# all roots, weighted by their number.
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement
set shift_total 0.0
set shift_count 0
foreach {clock root_pin} $clock_roots {
  regsub {\.u_output_nand\.Y$} [string map {/ .} $root_pin] {} mux
  set offset [expr {[pin_arrival $mux.u_scan_nand/A] - [pin_arrival $mux.u_functional_nand/A]}]
  set mean [tree_mean $clock [dict get $root_nets $clock]]
  set shift_total [expr {$shift_total + ($mean + $offset) * $::tree_count}]
  incr shift_count $::tree_count
  puts [format "%s root: %.1f ps later in the shift mode" $clock $offset]
}
set shift_mean [expr {$shift_total / $shift_count}]
puts [format "shift mode register mean: %.1f ps" $shift_mean]
set shift_latency [read_latency shift]

# The scan clock's own net winds past every test mux on its way east, so the ports' scan feeds
# start at the pin's input buffer instead.
set scan_source ""
foreach load [[[$block findBTerm scan_clk] getNet] getITerms] {
  set master [[[$load getInst] getMaster] getName]
  if {[$load isInputSignal] && [string match BUF* $master]} {
    set scan_source [[[$load getInst] findITerm Y] getNet]
  }
}

foreach entry $port_clocks {
  lassign $entry iterm net_name
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set pin_path [$inst getName]/$pin_name
  set name [$inst getName]_${pin_name}_feed
  set source [$block findNet $net_name]
  if {$pin_name eq "scan_clk" && $scan_source ne ""} {
    set source $scan_source
  }
  set driver [$source getFirstOutput]
  if {$driver ne "NULL"} {
    set from [centre [[$driver getInst] getBBox]]
  } else {
    set from [centre [[lindex [$source getBTerms] 0] getBBox]]
  }
  set to [centre [$iterm getBBox]]
  if {$pin_name eq "scan_clk"} {
    set target [expr {$shift_mean - [dict get $shift_latency scan_clk]}]
  } else {
    set target [dict get $targets $pin_name]
  }
  $iterm connect $source
  estimate_parasitics -placement
  set bare [pin_arrival $pin_path]
  set step $delay_step
  set count 0
  # A long feed gets one buffer every repeater_distance at least, even where it then arrives late.
  set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $dbu}]
  set least [expr {int($distance / $repeater_distance)}]
  foreach attempt {1 2 3 4} {
    remove_chain $name $count
    set count [expr {max($least, int(round(($target - $bare) / $step)))}]
    delay_chain $name $source [list $iterm] $count $from $to
    estimate_parasitics -placement
    set arrival [pin_arrival $pin_path]
    if {!$count || abs($arrival - $target) < $delay_step / 2.0} break
    set step [expr {max(5.0, ($arrival - $bare) / $count)}]
  }
  puts [format "%s: target %.1f ps, %d delay buffers, arrival %.1f ps" $pin_path $target $count $arrival]
}
delete_clock [get_clocks scan_probe]
