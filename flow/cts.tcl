source flow/common.tcl

read_db $build_dir/4_place.odb
read_timing {SS FF}
read_flow_sdc full
set_wire_parasitics
set_repair_cells

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their
# controllers. Their clock pins are taken off the clock nets here and joined to the register tree's
# leaf nets after it is built.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# PORT CLOCK PINS
# The ports' clock pins are fed by delay chains of their own after the tree is built, so the tree
# builder does not see them.
set port_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk_dbg clk_aon clk_ring scan_clk}} continue
    lappend port_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "port clock pins taken off the tree: [llength $port_clocks]"

# ROOT BUFFERS
# A test mux's output gate is a NAND2x1 beside its clock pin. Driving the wire to the tree's root
# buffer, it gave a 330 ps slope, and the estimate made that net 125 ps slower than extraction,
# which set the port feeds late. Where the settings ask for it, a strong buffer beside the gate
# drives the root net instead.
proc clock_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set block [ord::get_db_block]
set root_buffers {}
if {[info exists root_buffer]} {
  foreach inst [$block getInsts] {
    if {![string match *u_output_nand [$inst getName]]} continue
    set gate_net [[$inst findITerm Y] getNet]
    set root_net [odb::dbNet_create $block [$gate_net getName]_buffered]
    $root_net setSigType CLOCK
    foreach load [$gate_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $root_net
      }
    }
    lappend root_buffers [clock_buffer [[ord::get_db] findMaster $root_buffer] \
      [string range [$inst getName] 0 end-[string length u_output_nand]]u_root_buffer \
      $gate_net $root_net {*}[$inst getLocation]]
  }
  # The tree builder moves a placed buffer that drives a root net to the centre of its tree, up to
  # 155 um away from its gate, and each mux's NAND2x2 would then drive 13 to 15 fF of wire with
  # over 100 ps of slope at SS and take about 18 ps from the high phase at its output. The root
  # buffers are legalized beside their gates and held there (FIRM, as the test muxes are) ahead of
  # the tree.
  set_placement_padding -global -left $place_padding -right $place_padding
  detailed_placement
  foreach buffer $root_buffers {
    $buffer setPlacementStatus FIRM
    lassign [$buffer getLocation] x y
    puts [format "%s held at %.3f %.3f" [$buffer getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
      [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  }
}

# CLOCK NETS
# The tree builder gets the root nets below the test muxes and the gated nets only. The clock mux
# synchronizers sit on the feed nets, which are left out, so that they are not delayed to the
# core's latency by the builder's latency balancing.
set clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *u_root_buffer [$inst getName]] || \
      ([string match *u_output_nand [$inst getName]] && ![info exists root_buffer])} {
    set pin Y
  } elseif {[string match ICG* $master] && ![string match *u_clock_mux.* [$inst getName]]} {
    set pin GCLK
  } else {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL"} {
    lappend clock_nets [$net getName]
  }
}
puts "clock nets for the tree builder: [llength $clock_nets]"

# CLOCK TREE
# Clock buffers are LVT, like the flops. Clock wires are estimated on M5, where the tree's trunks
# run. Latency balancing is left to the root delay chains below.
clock_tree_synthesis \
  -clk_nets [join $clock_nets " "] \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels \
  -dont_use_dummy_load \
  -delay_buffer_derate 0 \
  -repair_clock_nets

# SRAM CLOCK PINS BACK
# Each SRAM joins the nearest leaf net of the tree that grew from its old clock net, so it is
# clocked with the registers around it.
proc is_register {iterm} {
  return [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
}

proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[[$load getInst] getMaster] getName]
    if {[is_register $load]} {
      incr registers
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

# REGISTERS ON TRUNK NETS
# The tree builder can leave a register on a net that also drives buffers, a trunk that spreads
# over tens of um to its leaf buffers, whose slope at TT is about twice the 60 ps limit at such a
# clock pin. Each such register moves to the leaf net below its net whose driver is nearest to it.
proc move_trunk_registers {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $iterm]} {
        lappend registers $iterm
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend leaves {*}[leaf_nets [$output getNet]]
          }
        }
      }
    }
    if {![llength $registers] || ![llength $leaves]} continue
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] register_x register_y
      set best ""
      set best_distance 1e18
      foreach leaf $leaves {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts "register [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
    }
  }
  puts "registers moved from trunk nets to leaf nets: $moved"
  return $moved
}

# CROWDED LEAF NETS
# The tree builder can also hang more registers on one net than its clusters hold, driven from
# afar, and a net of some 20 registers driven from 30 um away gives their clock pins about 90 ps of
# slope at TT against the 60 ps limit. Where the settings give leaf_register_limit, the registers
# of a net with more than that get a leaf buffer of the tree's smallest size at their centre.
proc split_crowded_leaves {block limit master} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register $iterm]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] <= $limit} continue
    set x 0
    set y 0
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set leaf [odb::dbNet_create $block [$net getName]_leaf]
    $leaf setSigType CLOCK
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leaf
    }
    set buffer [clock_buffer $master [$net getName]_leaf_buffer $net $leaf \
      [expr {int($x / [llength $registers])}] [expr {int($y / [llength $registers])}]]
    puts "[llength $registers] registers of [$net getName] moved behind [$buffer getName]"
    incr split
  }
  puts "crowded leaf nets split: $split"
}

# FAR SINKS
# Where no other sink of its clock lies near, the tree builder can hang a register or clock gate on
# a net whose driver stands far away, and the long wire then gives its clock pin a slow slope. Each
# sink more than twice the cluster diameter from its net's driver moves behind a buffer of the
# tree's smallest size at the centre of its group: the far sinks of a net within one cluster
# diameter of the farthest one left form a group. Where the net's driver is a buffer, the new
# buffer hangs on that buffer's input net beside it, so the far sinks keep their level of the
# tree and about its latency; the wire to them then runs on that net, and the new buffer's input
# takes its slope in place of the sinks' clock pins. Behind another driver it hangs on the net
# itself.
proc buffer_far_sinks {block diameter master} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {2 * $diameter * $dbu}]
  set reach [expr {$diameter * $dbu}]
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source $net
    if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set source [[[$driver getInst] findITerm A] getNet]
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $limit} {
        lappend far [list $distance $iterm $x $y]
      }
    }
    set far [lsort -real -decreasing -index 0 $far]
    set group 0
    while {[llength $far]} {
      lassign [lindex $far 0] - - seed_x seed_y
      set members {}
      set rest {}
      foreach entry $far {
        lassign $entry - - x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set name [$net getName]_far_[incr group]
      set leaf [odb::dbNet_create $block $name]
      $leaf setSigType CLOCK
      set x 0
      set y 0
      foreach entry $members {
        lassign $entry distance iterm member_x member_y
        set x [expr {$x + $member_x}]
        set y [expr {$y + $member_y}]
        $iterm disconnect
        $iterm connect $leaf
        puts [format "far sink %s/%s of %s at %.1f um from its driver" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$net getName] [expr {double($distance) / $dbu}]]
      }
      set count [llength $members]
      set buffer [clock_buffer $master ${name}_buffer $source $leaf [expr {int($x / $count)}] \
        [expr {int($y / $count)}]]
      puts "$count far sinks of [$net getName] moved behind [$buffer getName] on [$source getName]"
      incr buffers
    }
  }
  puts "far sink buffers: $buffers"
}

set block [ord::get_db_block]
move_trunk_registers $block
if {[info exists leaf_register_limit]} {
  split_crowded_leaves $block $leaf_register_limit [[ord::get_db] findMaster [lindex $cts_buffers 0]]
}
buffer_far_sinks $block $cts_cluster_diameter [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set macro_leaves 0
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net [leaf_nets [$block findNet $root_name]] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of $root_name for [$inst getName]"
  }

  # A macro's clock pin is heavy and far from the leaf's registers, so it gets a leaf buffer of its
  # own, beside the pin and driven from the leaf buffer's input net.
  set leaf_buffer [[$best getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    $iterm connect $best
    puts "[$inst getName]/[[$iterm getMTerm] getName] on [$best getName]"
    continue
  }
  set leaf_input [[$leaf_buffer findITerm A] getNet]
  set name macro_clock_[incr macro_leaves]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set pin_box [$iterm getBBox]
  set step [expr {3 * [$block getDbUnitsPerMicron]}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set buffer_x [expr {[$box xMin] - $step}]
  } else {
    set buffer_x [expr {[$box xMax] + $step}]
  }
  clock_buffer [$leaf_buffer getMaster] ${name}_buffer $leaf_input $net $buffer_x [$pin_box yMin]
  $iterm connect $net
  puts "[$inst getName]/[[$iterm getMTerm] getName] on ${name}_buffer beside [$leaf_buffer getName]"
}

# CLOCK NET REPAIR
# Long clock wires get their repeaters before the delay chains are sized, so the chains see the
# final latency of each tree.
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# TIMING AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival, so the constraints are read again,
# once the clock feed has set that arrival.
set ::clock_tree_built 1
source flow/root_delays.tcl
if {[llength $port_clocks]} {
  source flow/port_feeds.tcl
}

# REGISTERS ON CLOCK PINS
# The tree builder leaves out registers that hang on a clock pin's own net, and at the top that
# net runs on to the heads of the port feeds. Such registers get a buffer of their own beside them.
if {[info exists pin_register_clocks]} {
  foreach clock $pin_register_clocks {
    set pin_net [[$block findBTerm $clock] getNet]
    set registers {}
    set x 0
    set y 0
    foreach load [$pin_net getITerms] {
      if {[$load isInputSignal] && [is_register $load]} {
        lappend registers $load
        lassign [centre [[$load getInst] getBBox]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
    }
    if {![llength $registers]} {
      puts "$clock: no registers on the pin net"
      continue
    }
    set net [odb::dbNet_create $block ${clock}_pin_registers]
    $net setSigType CLOCK
    foreach load $registers {
      $load disconnect
      $load connect $net
    }
    set buffer [clock_buffer [[ord::get_db] findMaster $pin_register_buffer] ${clock}_pin_registers_buffer \
      $pin_net $net [expr {int($x / [llength $registers])}] [expr {int($y / [llength $registers])}]]
    puts "$clock: [llength $registers] registers on the pin net moved behind [$buffer getName]"
  }
}
detailed_placement
read_flow_sdc_on_parasitics full {estimate_parasitics -placement}

# REPAIR
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/5_1_cts.odb
