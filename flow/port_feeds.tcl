# PORT FEEDS
# Each port clock pin is fed from its top pin through a chain that brings the pin's arrival to
# the insertion delay less the port's own latency. The scan clock follows the top's registers in
# the shift mode, and the ring clock follows the top's ring registers. The chain
# is built from the nominal step and rebuilt from the step that it measured, up to four times.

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
proc shift_arrivals {} {
  global clock_roots root_nets
  set arrivals {}
  foreach {clock root_pin} $clock_roots {
    regsub {\.u_output_nand\.Y$} [string map {/ .} $root_pin] {} mux
    set offset [expr {[pin_arrival $mux.u_scan_nand/A] - [pin_arrival $mux.u_functional_nand/A]}]
    set mean [tree_mean $clock [dict get $root_nets $clock]]
    dict set arrivals $clock [list $mux [expr {$mean + $offset}] $::tree_count]
    puts [format "%s root: %.1f ps later in the shift mode" $clock $offset]
  }
  return $arrivals
}

create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement
set arrivals [shift_arrivals]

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

# A feed's chain runs from a buffer beside its source to a buffer beside the pin, since the port's
# timing model counts from a sharp edge at its clock pin (it is written without input drivers).
# Placed as a delay chain, a step from either end, a long feed's first buffer is driven over tens
# of um of wire and its last one ends in as much: the slope at the pin then reaches about 40 ps at
# FF, and the port's scan clock input buffer takes about twice the delay that the model counts,
# which the top's timing of the port's inputs never sees.
proc feed_chain {name source iterm count from to} {
  global feed_buffer
  delay_chain $name $source [list $iterm] $count $from $to $feed_buffer
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {$count > 1 ? double($index) / ($count - 1) : 1.0}]
    [$block findInst ${name}_$index] setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] \
      [expr {int($y0 + ($y1 - $y0) * $fraction)}]
  }
}

# The ends and span (um) of a feed, and its least count of buffers: a long feed gets a buffer at
# each end and one every repeater_distance between them at least. A feed of inverter pairs counts
# its pairs otherwise (see paired_feed_chain).
proc feed_span {iterm source} {
  global dbu repeater_distance
  set driver [$source getFirstOutput]
  if {$driver ne "NULL"} {
    set from [centre [[$driver getInst] getBBox]]
  } else {
    set from [centre [[lindex [$source getBTerms] 0] getBBox]]
  }
  set to [centre [$iterm getBBox]]
  set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $dbu}]
  return [list $from $to $distance [expr {int($distance / $repeater_distance) + 1}]]
}

# SCAN FEEDS' REACH
# The scan feeds start at the scan pin's input buffer on the die's west edge, and port 3's crosses
# about 360 um: of its least count of buffers it arrives some 70 ps after the target that the
# top's registers set, and a port whose scan clock arrives that late leaves its link and scan
# inputs short of hold in the shift mode, where the full mode's setup has no room for hold
# buffers. So each scan feed is first built of its least count, and the scan legs below bring the
# top's registers late enough in the shift mode that the slowest of them arrives on its target.
# The shift mode has no insertion window.
set scan_reach 0.0
set reach_feeds {}
foreach entry $port_clocks {
  lassign $entry iterm net_name
  if {[[$iterm getMTerm] getName] ne "scan_clk" || $scan_source eq ""} continue
  lassign [feed_span $iterm $scan_source] from to distance least
  set name [[$iterm getInst] getName]_scan_clk_reach
  feed_chain $name $scan_source $iterm $least $from $to
  lappend reach_feeds [list $name $least $iterm $net_name]
}
if {[llength $reach_feeds]} {
  estimate_parasitics -placement
  foreach feed $reach_feeds {
    lassign $feed name least iterm
    set pin_path [[$iterm getInst] getName]/scan_clk
    set arrival [pin_arrival $pin_path]
    set scan_reach [expr {max($scan_reach, $arrival + [dict get $shift_latency scan_clk])}]
    puts [format "%s: %d buffers at least, arrival %.1f ps, registers at %.1f ps" $pin_path $least \
      $arrival [expr {$arrival + [dict get $shift_latency scan_clk]}]]
  }
  # The pins go back to the nets that they had, and the trial feeds are removed.
  foreach feed $reach_feeds {
    lassign $feed name least iterm net_name
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    remove_chain $name $least
  }
  # The first scan leg measures its base on these parasitics: left from the trial, they put the
  # clk_dbg leg's 2 buffers at 148.4 ps where they moved the root by 70.0 ps.
  estimate_parasitics -placement
}

# SCAN LEGS
# The scan clock reaches the test muxes at different times, the east one last, so each earlier
# scan leg gets a delay chain beside its mux. Every root then shifts within a step of the latest,
# and paths between the roots need no hold repair in the shift mode.
set latest 0.0
dict for {clock entry} $arrivals {
  set latest [expr {max($latest, [lindex $entry 1])}]
}
if {$scan_reach > $latest} {
  puts [format "scan legs: the latest root at %.1f ps, the scan feeds' reach at %.1f ps" $latest $scan_reach]
  set latest $scan_reach
}
dict for {clock entry} $arrivals {
  lassign $entry mux arrival
  set leg_pin $mux.u_scan_nand/A
  set leg [$block findITerm $leg_pin]
  set source [$leg getNet]
  set base [pin_arrival $leg_pin]
  set goal [expr {$base + $latest - $arrival}]
  if {$goal - $base < $delay_step / 2.0} continue
  set at [centre [[$block findInst $mux.u_scan_nand] getBBox]]
  set name ${clock}_scan_leg
  set count 0
  set step $delay_step
  foreach attempt {1 2 3 4} {
    remove_chain $name $count
    set count [expr {max(0, int(round(($goal - $base) / $step)))}]
    delay_chain $name $source [list $leg] $count $at $at
    estimate_parasitics -placement
    set now [pin_arrival $leg_pin]
    if {!$count || abs($now - $goal) < $delay_step / 2.0} break
    set step [expr {max(5.0, ($now - $base) / $count)}]
  }
  puts [format "%s scan leg: %d delay buffers, %.1f ps later" $clock $count [expr {$now - $base}]]
}

set shift_total 0.0
set shift_count 0
dict for {clock entry} [shift_arrivals] {
  lassign $entry mux arrival count
  set shift_total [expr {$shift_total + $arrival * $count}]
  incr shift_count $count
}
set shift_mean [expr {$shift_total / $shift_count}]
puts [format "shift mode register mean: %.1f ps" $shift_mean]

# The feeds of the clock mux pins end at mux outputs whose phases must hold, so they are built of
# inverter pairs of the feed buffer's size, and their count is in pairs. The last pair stands
# beside the pin and the other inverters are spread evenly from the source, so that the two
# inverters of every pair drive the same wire into the same cell.
set paired_feeds {clk_dbg clk_aon}
proc paired_feed_chain {name source iterm count from to} {
  global feed_buffer
  set stages [expr {2 * $count}]
  delay_chain $name $source [list $iterm] $stages $from $to [matching_inverter $feed_buffer]
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  set spread [expr {$stages - 2}]
  for {set index 0} {$index < $stages} {incr index} {
    set fraction [expr {$index < $spread ? double($index) / $spread : 1.0}]
    [$block findInst ${name}_$index] setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] \
      [expr {int($y0 + ($y1 - $y0) * $fraction)}]
  }
}

proc remove_feed {name count paired} {
  remove_chain $name [expr {$paired ? 2 * $count : $count}]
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
  if {$pin_name eq "scan_clk"} {
    set target [expr {$shift_mean - [dict get $shift_latency scan_clk]}]
  } else {
    set target [dict get $targets $pin_name]
  }
  # The delay buffers are counted from the feed's least count (see feed_span), even where it then
  # arrives late. The feeds are built of feed_buffer: of delay buffers, the scan feeds of the far
  # ports came out 110 and 200 ps late in the top's CTS once the chains ahead of the test muxes had
  # brought the shift target down to 177 ps.
  lassign [feed_span $iterm $source] from to distance least
  set paired [expr {$pin_name in $paired_feeds}]
  set builder [expr {$paired ? "paired_feed_chain" : "feed_chain"}]
  if {$paired} {
    set least [expr {$distance < $repeater_distance ? 1 : int(ceil($distance / (2.0 * $repeater_distance))) + 1}]
  }
  set count $least
  $builder $name $source $iterm $count $from $to
  estimate_parasitics -placement
  set bare [pin_arrival $pin_path]
  set arrival $bare
  set step $delay_step
  foreach attempt {1 2 3 4} {
    if {$arrival >= $target - $delay_step / 2.0 && ($count == $least || $arrival < $target + $delay_step / 2.0)} break
    remove_feed $name $count $paired
    set count [expr {$least + max(0, int(round(($target - $bare) / $step)))}]
    $builder $name $source $iterm $count $from $to
    estimate_parasitics -placement
    set arrival [pin_arrival $pin_path]
    if {$count > $least} {
      set step [expr {max(5.0, ($arrival - $bare) / ($count - $least))}]
    }
  }
  puts [format "%s: target %.1f ps, %d %s, arrival %.1f ps" $pin_path $target $count \
    [expr {$paired ? "inverter pairs" : "buffers"}] $arrival]
}
delete_clock [get_clocks scan_probe]

# ROOT CHAINS AFTER THE FEEDS
# The feeds' first buffers load the clock pins' nets, which the top's own clock mux feeds share,
# so the top's trees arrive later than when their root chains were sized, by some 20 ps, which
# takes the latest registers out of the insertion window. Each root chain is therefore sized again
# once every feed is in place, from the length it has.
foreach {clock target} $root_delays {
  if {![string is double $target]} {
    set target [tree_mean $target [dict get $root_nets $target]]
  }
  set name ${clock}_root_delay
  set root_net [dict get $root_nets $clock]
  set stages 0
  while {[$block findInst ${name}_$stages] ne "NULL"} {
    incr stages
  }
  set count [expr {[root_chain_paired $name] ? $stages / 2 : $stages}]
  set mean [tree_mean $clock $root_net]
  set before $mean
  if {$count && abs($mean - $target) >= $delay_step / 2.0} {
    set source [[[$block findInst ${name}_0] findITerm A] getNet]
    set loads {}
    foreach load [[$block findNet ${name}_net_[expr {$stages - 1}]] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set driver [$source getFirstOutput]
    if {$driver ne "NULL"} {
      set from [centre [[$driver getInst] getBBox]]
    } else {
      set from [centre [[lindex [$source getBTerms] 0] getBBox]]
    }
    set to [centre [[[lindex $loads 0] getInst] getBBox]]
    set best [list $count $mean]
    set step $delay_step
    foreach attempt {1 2 3 4} {
      set next [expr {max(0, $count + int(round(($target - $mean) / $step)))}]
      if {$next == $count} break
      remove_root_chain $name $count
      root_chain $name $source $loads $next $from $to
      estimate_parasitics -placement
      set now [tree_mean $clock $root_net]
      set step [expr {max(5.0, abs($now - $mean) / abs($next - $count))}]
      set count $next
      set mean $now
      if {abs($mean - $target) < abs([lindex $best 1] - $target)} {
        set best [list $count $mean]
      }
      if {abs($mean - $target) < $delay_step / 2.0} break
    }
    if {[lindex $best 0] != $count} {
      remove_root_chain $name $count
      lassign $best count
      root_chain $name $source $loads $count $from $to
      estimate_parasitics -placement
      set mean [tree_mean $clock $root_net]
    }
  }
  puts [format "%s root after the feeds: target %.1f ps, %d delay steps, mean arrival %.1f ps before and %.1f ps after" \
    $clock $target $count $before $mean]
}
