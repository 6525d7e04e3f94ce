# ROOT DELAYS
# Every tree gets a delay chain at its root that brings its registers' mean arrival to the core's
# target, so that the domains stay within the skew target of each other in the shift mode, where
# every root takes scan_clk. At the top, port_feeds.tcl then gives each port clock pin a chain of
# its own. All of it is counted at the slow corner.

proc pin_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "$pin has no clock arrival"
  }
  return $arrival
}

# A chain of delay buffers, from the driver of a net to the given loads, placed on a line between
# two points and legalized later. A chain of other buffers names their master.
proc delay_chain {name source_net loads count from to {buffer ""}} {
  global delay_buffer
  if {$buffer eq ""} {
    set buffer $delay_buffer
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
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

# The inverter of a buffer's size and threshold (BUFx2_ASAP7_75t_L gives INVx2_ASAP7_75t_L).
proc matching_inverter {buffer} {
  regsub {^BUF} $buffer INV inverter
  if {[[ord::get_db] findMaster $inverter] eq "NULL"} {
    error "no inverter $inverter to pair in place of $buffer"
  }
  return $inverter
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

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree's nets get wire parasitics only while their clocks are propagated, so the clocks are
# propagated ahead of the first estimate. The first sizing, made on ideal clocks, had no clock
# wires and put the bare trees 100 to 150 ps early.
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set block [ord::get_db_block]
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder grows each clock gate's branch on its own and does not balance it against the
# free registers of its root, and a gated branch can come out 30 to 50 ps ahead of the rest of its
# root. Each gate's output gets a delay chain that brings its registers' mean to the mean of its
# root's other registers.
proc sink_mean {arrivals sinks} {
  set total 0.0
  set count 0
  foreach name [dict keys $sinks] {
    if {![dict exists $arrivals $name]} continue
    set total [expr {$total + [dict get $arrivals $name]}]
    incr count
  }
  return [list $count [expr {$count ? $total / $count : 0.0}]]
}

proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    if {[dict exists $corners SS]} {
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] \
        [sta::time_sta_ui [dict get $corners SS]]
    }
  }
  return $arrivals
}

set gate_chains 0
foreach {clock root_pin} $clock_roots {
  set root_net [[$block findITerm $root_pin] getNet]
  set gates {}
  set free [clock_sinks $root_net gates]
  if {![llength $gates]} continue
  set arrivals [register_arrivals $clock]
  lassign [sink_mean $arrivals $free] free_count target
  if {!$free_count} continue
  foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set nested {}
    lassign [sink_mean $arrivals [clock_sinks $gate_net nested]] count mean
    set chain [expr {int(round(($target - $mean) / $delay_step))}]
    if {!$count || $chain < 1} continue
    set loads {}
    foreach load [$gate_net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set from [centre [$gate getBBox]]
    set to [centre [[[lindex $loads 0] getInst] getBBox]]
    delay_chain gate_delay_[incr gate_chains] $gate_net $loads $chain $from $to
    puts [format "%s: %d registers at %.1f ps against %.1f, %d delay buffers" \
      [$gate getName] $count $mean $target $chain]
  }
}
if {$gate_chains} {
  estimate_parasitics -placement
}

# CHAINS AT THE ROOTS
# Each chain sits between a root mux output and the tree that the builder grew from it, or, with
# root_delays_ahead, on the functional leg of the root's test mux. A target is either in ps or the
# mean arrival of another clock's registers.

# A chain ahead of a test mux that feeds a clock mux lies between a clock pin and a mux output
# whose phases must hold, so each of its steps is a pair of equal inverters, which drive equal
# loads, in place of one delay buffer, each BUFx2 of which lengthens the high phase by about 2 ps
# at SS. The settings list these clocks in
# root_paired_clocks. The count of a chain is in steps.
proc root_chain_paired {name} {
  global root_paired_clocks
  regsub {_root_delay$} $name {} clock
  return [expr {[info exists root_paired_clocks] && $clock in $root_paired_clocks}]
}

proc root_chain {name source_net loads count from to} {
  global delay_buffer
  if {[root_chain_paired $name]} {
    delay_chain $name $source_net $loads [expr {2 * $count}] $from $to [matching_inverter $delay_buffer]
  } else {
    delay_chain $name $source_net $loads $count $from $to
  }
}

proc remove_root_chain {name count} {
  remove_chain $name [expr {[root_chain_paired $name] ? 2 * $count : $count}]
}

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
  set bare [tree_mean $clock $root_net]
  if {[info exists root_delays_ahead] && $root_delays_ahead} {
    # The chain sits on the functional leg of the test mux, so the shift mode, where the mux takes
    # scan_clk, goes round it.
    regsub {\.u_output_nand/Y$} [dict get $clock_roots $clock] {} mux
    set leg [$block findITerm $mux.u_functional_nand/A]
    set chain_net [$leg getNet]
    set root_loads [list $leg]
    set driver [$chain_net getFirstOutput]
    if {$driver ne "NULL"} {
      set from [centre [[$driver getInst] getBBox]]
    } else {
      set from [centre [[lindex [$chain_net getBTerms] 0] getBBox]]
    }
  } else {
    set chain_net $root_net
    set root_loads {}
    foreach load [$root_net getITerms] {
      if {[$load isInputSignal]} {
        lappend root_loads $load
      }
    }
    set from [centre [[[$root_net getFirstOutput] getInst] getBBox]]
  }
  set to [centre [[[lindex $root_loads 0] getInst] getBBox]]
  set step $delay_step
  set count 0
  set best {}
  foreach attempt {1 2 3 4 5 6 7 8} {
    remove_root_chain $name $count
    set count [expr {max(0, int(round(($target - $bare) / $step)))}]
    root_chain $name $chain_net $root_loads $count $from $to
    estimate_parasitics -placement
    set mean [tree_mean $clock $root_net]
    if {![llength $best] || abs($mean - $target) < abs([lindex $best 1] - $target)} {
      set best [list $count $mean]
    }
    if {!$count || abs($mean - $target) < $delay_step / 2.0} break
    set step [expr {max(5.0, ($mean - $bare) / $count)}]
  }

  # A chain that did not settle keeps the closest length that was tried.
  if {[lindex $best 0] != $count} {
    remove_root_chain $name $count
    lassign $best count
    root_chain $name $chain_net $root_loads $count $from $to
    estimate_parasitics -placement
    set mean [tree_mean $clock $root_net]
  }
  puts [format "%s root: target %.1f ps, %d delay steps, mean arrival %.1f ps before and %.1f ps after" \
    $clock $target $count $bare $mean]
}
