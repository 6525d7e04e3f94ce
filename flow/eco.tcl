source flow/common.tcl

# One mode a session, since the top reads the port's model of each mode. The sessions follow one
# another on one database in the order that the Makefile gives (ECO_SESSIONS), and only the last
# one routes.
set mode $::env(MODE)
read_db $build_dir/$::env(ECO_INPUT)
read_timing {SS FF} $mode

# EXTRACTION
# Extraction runs in a session of its own, which writes the parasitics and leaves the database as it
# was. Written back with the extracted parasitics in it, the database comes to the detailed router
# with some thousand times the violations (see the closure record, ECO routing), and the router
# then cannot route the changed nets among the finished wires.
set spef $report_dir/5_4_eco_$mode.spef
if {[info exists ::env(ECO_EXTRACT)]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

set ::clock_tree_built 1
set_wire_parasitics
set_repair_cells
set_routing_layers -signal M2-$top_layer -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# EXTRACTED TIMING
# The placement estimate goes first: the nets that the repair changes, and those that an earlier
# mode's repair left without wires, are then estimated from placement, while every other net keeps
# its extracted parasitics.
set load_parasitics {
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
read_flow_sdc_on_parasitics $mode $load_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Only cells that the repair adds or resizes may move, so the rest of the routing stands.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The pins of a net, so that a net whose pins the repair changes (a buffer inserted or removed)
# is found and routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
# ROOT CHAINS ON EXTRACTED WIRES
# The tree stage sizes each root's delay chain on the placement estimate of the clock wires, and
# extraction of the routed trees gives other arrivals, up to some 25 ps from the target, enough to
# take the earliest registers out of the insertion window. In the first full session
# (flow/eco.sh sets ECO_ROOT_TRIM) each chain of the level's root_delays gains or loses buffers at
# its end by the mean of its tree on the extracted wires, by the delay that one buffer of the
# chain adds there. The nets that change are routed again with the repair's.
# The ports' registers of a clock in the level's eco_trim_port_clocks follow the top's own through
# the port feeds, which the trim leaves as they are. Such a chain is trimmed toward the mean of the
# ports' registers, so that the top's registers stay level with the ports': the flat analysis of
# both levels counts the port budgets from the register nearest the mean of all registers, the
# top's sign-off from the one nearest the mean of the top's own.
# The mean arrival (ps) at the SS corner of the registers of the level's block instances for a
# clock, from the arrival at each block's clock pin of that name and the block's own latency in
# the session's mode (written with its timing views).
proc block_register_mean {clock} {
  global mode
  set latency {}
  set path build/trc_port/trc_port.latency.$mode.SS
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set latency {*}$line
    }
  }
  close $file
  if {![dict exists $latency $clock]} {
    error "ECO: $path gives no latency of $clock"
  }
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach cell [get_cells -filter "ref_name == trc_port" *] {
    set pin [get_pins [get_full_name $cell]/$clock]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock SS]} {
      error "ECO: [get_full_name $pin] has no arrival of $clock at SS"
    }
    set total [expr {$total + [sta::time_sta_ui [dict get $arrivals $clock SS]] + [dict get $latency $clock]}]
    incr count
  }
  if {!$count} {
    error "ECO: no block instance for the trim of $clock toward its ports"
  }
  return [expr {$total / $count}]
}

proc chain_length {name} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${name}_$count] ne "NULL"} {
    incr count
  }
  return $count
}

# Adds stages of the master at the end of a chain (named NAME_0, NAME_1 and so on, with nets
# NAME_net_N), or removes its last ones, and returns its new length.
proc resize_chain {name master stage_change} {
  set block [ord::get_db_block]
  set stages [chain_length $name]
  for {set index 0} {$index < $stage_change} {incr index} {
    # A stage at the end of the chain, beside its last one, takes the chain's loads.
    set tail [$block findInst ${name}_[expr {$stages - 1}]]
    set tail_net [[$tail findITerm Y] getNet]
    set inst [odb::dbInst_create $block $master ${name}_$stages]
    set net [odb::dbNet_create $block ${name}_net_$stages]
    $net setSigType CLOCK
    foreach load [$tail_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    [$inst findITerm A] connect $tail_net
    [$inst findITerm Y] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation {*}[$tail getLocation]
    $inst setPlacementStatus PLACED
    incr stages
  }
  for {set index 0} {$index > $stage_change} {incr index -1} {
    # The chain's last stage goes, and its input net takes the loads.
    set tail [$block findInst ${name}_[expr {$stages - 1}]]
    set tail_net [[$tail findITerm Y] getNet]
    set input_net [[$tail findITerm A] getNet]
    set loads {}
    foreach load [$tail_net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    odb::dbInst_destroy $tail
    odb::dbNet_destroy $tail_net
    foreach load $loads {
      $load connect $input_net
    }
    incr stages -1
  }
  return $stages
}

proc trim_root_chains {} {
  global root_delays clock_roots delay_buffer root_paired_clocks eco_trim_port_clocks
  set block [ord::get_db_block]
  foreach {clock target} $root_delays {
    set toward "the target"
    if {[info exists eco_trim_port_clocks] && $clock in $eco_trim_port_clocks} {
      set target [block_register_mean $clock]
      set toward "the ports' registers"
    }
    # Paired chains (flow/root_delays.tcl) change by whole pairs and never invert the clock.
    set cell $delay_buffer
    set stage_count 1
    if {[info exists root_paired_clocks] && $clock in $root_paired_clocks} {
      regsub {^BUF} $delay_buffer INV cell
      set stage_count 2
    }
    set master [[ord::get_db] findMaster $cell]
    set root_net [[$block findITerm [dict get $clock_roots $clock]] getNet]
    set mean [tree_mean $clock $root_net]
    set name ${clock}_root_delay
    set stages [chain_length $name]
    if {!$stages || $stages % $stage_count} {
      error "ECO: delay chain $name has $stages stages"
    }
    set count [expr {$stages / $stage_count}]
    set first [get_property [get_pins ${name}_0/A] arrival_max_rise]
    set last [get_property [get_pins ${name}_[expr {$stages - 1}]/Y] arrival_max_rise]
    set step [expr {($last - $first) / $count}]
    set change [expr {int(round(($target - $mean) / $step))}]
    set change [expr {max($change, 1 - $count)}]
    puts [format "ECO: %s root: mean %.1f ps at SS against %.1f (%s), %d steps of %.1f ps, change %+d" \
      $clock $mean $target $toward $count $step $change]
    set stages [resize_chain $name $master [expr {$change * $stage_count}]]
    if {$change} {
      puts [format "ECO: %s root: mean %.1f ps at SS with %d steps" $clock [tree_mean $clock $root_net] \
        [expr {$stages / $stage_count}]]
    }
  }
}
if {[info exists ::env(ECO_ROOT_TRIM)] && [info exists eco_root_trim] && $eco_root_trim} {
  trim_root_chains
  # The timer's parasitics are loaded again over the changed chains, and the constraints read
  # again, since their port budgets count from registers that the chains moved.
  read_flow_sdc_on_parasitics $mode $load_parasitics
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# SCAN LEGS ON THE FUNCTIONAL SESSIONS' REPAIR
# The scan clock is no clock in the functional modes, so their design repair sees its distribution
# as data, and it may buffer the scan clock's wire to a test mux against its slope, which brings
# that mux's registers some 100 ps earlier in the shift mode than the tree stage balanced them.
# Each test mux's scan input is therefore measured before the design repair, on a probe clock at
# the scan pin, and its scan leg (see flow/port_feeds.tcl) gains or loses buffers at its end until
# it arrives as before. Both are measured on the placement estimate: within the session a net
# that the repair splits keeps the extracted parasitics of its whole wire, so the estimate reads
# the same arrivals after the repair as before it where the repair left the legs alone.
# Only the top has scan legs.
proc has_scan_legs {} {
  global clock_roots
  if {![info exists clock_roots]} {
    return 0
  }
  foreach {clock root_pin} $clock_roots {
    if {[chain_length ${clock}_scan_leg]} {
      return 1
    }
  }
  return 0
}

proc scan_leg_arrivals {} {
  global clock_roots
  estimate_parasitics -placement
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  set arrivals {}
  foreach {clock root_pin} $clock_roots {
    regsub {\.u_output_nand\.Y$} [string map {/ .} $root_pin] {} mux
    set arrival [get_property [get_pins $mux.u_scan_nand/A] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "ECO: no scan clock arrival at $mux.u_scan_nand/A"
    }
    dict set arrivals $clock [list $mux $arrival]
  }
  delete_clock [get_clocks scan_probe]
  return $arrivals
}

proc mend_scan_legs {before} {
  global delay_buffer delay_step load_parasitics
  set master [[ord::get_db] findMaster $delay_buffer]
  foreach attempt {1 2} {
    set changed 0
    dict for {clock entry} [scan_leg_arrivals] {
      lassign $entry mux now
      set was [lindex [dict get $before $clock] 1]
      set name ${clock}_scan_leg
      set stages [chain_length $name]
      puts [format "ECO: %s scan leg: %d buffers, scan input at %.1f ps against %.1f ps" $clock $stages $now $was]
      if {abs($now - $was) < $delay_step / 2.0} continue
      if {!$stages} {
        error "ECO: $clock has no scan leg to mend"
      }
      set step [expr {([get_property [get_pins ${name}_[expr {$stages - 1}]/Y] arrival_max_rise] - \
        [get_property [get_pins ${name}_0/A] arrival_max_rise]) / $stages}]
      set change [expr {max(-$stages, int(round(($was - $now) / $step)))}]
      if {!$change} continue
      resize_chain $name $master $change
      incr changed
    }
    if {!$changed} break
  }
  # The session's parasitics again: the extracted wires, and the estimate of the changed nets.
  uplevel #0 $load_parasitics
}

# EARLY DELAYS OF THE BLOCKS' MODELS
# A block's timing model gives each clock-to-output arc one table for early and late paths, that of
# its latest path. In the shift mode at FF the port's earliest path from scan_clk to an output can
# stand about 5% ahead of it: to cq_desc[11] the model gives 277.6 ps and the earliest path
# 262.7 ps, without derates. Where the level's settings give eco_shift_block_early_derate, the
# shift sessions take it as the blocks' early cell derate in place of the constraints' own, so
# that hold repair behind the blocks' outputs counts from their earliest paths.
if {$mode eq "shift" && [info exists eco_shift_block_early_derate]} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getName]
    }
  }
  set_timing_derate -early -cell_delay $eco_shift_block_early_derate [get_cells $blocks]
  puts "ECO: early cell derate $eco_shift_block_early_derate on [llength $blocks] blocks"
  report_worst_slack -min
}

# No incremental global route runs during the repair: started ahead of it, it marked every
# net that the repair touched, trial moves that it undid and threshold swaps included, and removed
# their wires as it ended. A net so stripped of a wire routed round a macro is estimated from
# placement as the straight line over it, some 90 ps short, and its hold repair then costs as much
# setup at sign-off.
# The shift mode keeps the functional budgets against a scan clock of ten times the core period,
# so its hold buffers are held to the setup slack that the full mode would leave (see
# shift_setup_margin), since a shift hold buffer of 100 ps would leave the full mode as far short
# of setup. The full session follows the first shift and low sessions, so that its
# setup repair sees their hold buffers, and the sessions after it mend the hold that its repair
# may take from the other modes. Slew and capacitance are judged alike in every mode, so the design
# repair runs in the full session, ahead of the setup repair.
set hold_setup_margin $eco_setup_margin
if {$mode eq "shift"} {
  set hold_setup_margin [shift_setup_margin]
} else {
  if {$mode eq "full"} {
    set scan_legs {}
    if {[has_scan_legs]} {
      set scan_legs [scan_leg_arrivals]
      uplevel #0 $load_parasitics
    }
    repair_design -slew_margin $eco_slew_margin
    if {[dict size $scan_legs]} {
      mend_scan_legs $scan_legs
    }
  }
  # The buffers that a low session put in under the full mode's setup (see block_hold_buffers)
  # keep their cells through the full mode's setup repair, which does not see the low mode's hold
  # that they give.
  set guard_cells {}
  if {$mode eq "full"} {
    set guard_cells [get_cells -quiet eco_low_guard_*]
  }
  if {[llength $guard_cells]} {
    set_dont_touch $guard_cells
    puts "ECO: [llength $guard_cells] buffers of the low sessions' guard kept through setup repair"
  }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -repair_tns 100
  if {[llength $guard_cells]} {
    unset_dont_touch $guard_cells
  }
}
# HOLD AT BLOCK PINS UNDER THE FULL MODE'S SETUP
# A path into a block pin has a budget of its own in each mode. The low session times the low mode
# alone, whose setup slack at the pins is some nanoseconds, so its hold repair there is bounded by
# nothing that the full mode needs, and the full session after it can win that setup back only by
# resizing the hold buffers, which leaves a buffer of some 26 ps at SS where the pin may have less
# setup slack than that. The full session, for its part, bars a hold buffer of the last hold
# endpoints wherever the setup slack is under its margin and the buffer's room, while a smaller
# buffer would fit. Where the level's settings give eco_block_hold_cells, the block pins are
# judged so (see block_hold_buffers):
# - In a low session after a full session has written its setup slack at the blocks' input pins,
#   a pin whose slack there is under eco_block_guard_slack is left out of the hold repair, and its
#   room is that slack.
# - In a full session, a pin that the hold repair left under the hold margin has its own setup
#   slack as its room.
# The pins so judged are left out of the last hold endpoints below.
set block_guard [expr {[info exists eco_block_hold_cells] && ($mode eq "full" || ($mode eq "low" && \
  [file exists $report_dir/eco_block_setup_full.tsv]))}]
set guarded {}
set rooms {}
if {$block_guard && $mode eq "low"} {
  set table [open $report_dir/eco_block_setup_full.tsv]
  foreach line [split [read $table] \n] {
    if {[llength $line] != 2} continue
    lassign $line name slack
    if {$slack < $eco_block_guard_slack} {
      lappend guarded $name
      dict set rooms $name $slack
    }
  }
  close $table
}
if {[llength $guarded]} {
  set_false_path -hold -to [get_pins $guarded]
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
if {[llength $guarded]} {
  unset_path_exceptions -hold -to [get_pins $guarded]
}

# The block pin's database pin.
proc block_iterm {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [string map {\\ {}} $name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $name]
  }
  if {$iterm eq "NULL"} {
    error "ECO: no pin $name in the database"
  }
  return $iterm
}

# Each pin of ROOMS (pin name to the full mode's setup slack, in ps, that its buffers may take)
# gets, in rounds while its hold is under the margin, a buffer of eco_block_hold_cells right ahead
# of it: the first of that list that brings the hold to the margin and leaves eco_setup_margin of
# the room, else the one that leaves eco_setup_margin with the most hold, else, where the hold is
# negative, the first that brings it to zero and leaves the room positive. A buffer's setup cost
# is what it takes of the pin's setup slack in this session's mode, at SS. Returns the number of
# buffers.
proc block_hold_buffers {rooms prefix} {
  global eco_block_hold_cells eco_hold_margin eco_setup_margin
  set count 0
  dict for {name room} $rooms {
    set pin [get_pins $name]
    set iterm [block_iterm $name]
    foreach round {1 2 3} {
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold >= $eco_hold_margin} break
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || abs($setup) >= 1e6} {
        error "ECO: no setup slack at $name"
      }
      insert_buffer -buffer_cell [lindex $eco_block_hold_cells 0] -load_pins $name \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      # The name that the buffer got, from the driver of the pin's new net.
      set buffer [[[[$iterm getNet] getFirstOutput] getInst] getName]
      set choice ""
      set best ""
      set rescue ""
      foreach cell $eco_block_hold_cells {
        replace_cell $buffer $cell
        set left [expr {$room - ($setup - [get_property $pin slack_max])}]
        set gain [get_property $pin slack_min]
        if {$left >= $eco_setup_margin && $gain >= $eco_hold_margin} {
          set choice $cell
          break
        }
        if {$left >= $eco_setup_margin && $gain > $hold && ($best eq "" || $gain > [lindex $best 1])} {
          set best [list $cell $gain]
        }
        if {$rescue eq "" && $hold < 0 && $gain >= 0 && $left > 0} {
          set rescue $cell
        }
      }
      if {$choice eq "" && $best ne ""} {
        set choice [lindex $best 0]
      }
      if {$choice eq "" && $rescue ne ""} {
        set choice $rescue
      }
      if {$choice eq ""} {
        remove_buffers $buffer
        puts [format "ECO: %s left at %.1f ps of hold, with %.1f ps of full-mode setup room" $name \
          $hold $room]
        break
      }
      replace_cell $buffer $choice
      set room [expr {$room - ($setup - [get_property $pin slack_max])}]
      puts [format "ECO: %s gets %s (%s): hold %.1f ps, full-mode setup room %.1f ps" $name \
        $buffer $choice [get_property $pin slack_min] $room]
      incr count
    }
  }
  return $count
}

if {$block_guard && $mode eq "low"} {
  puts "ECO: [llength $guarded] block pins under $eco_block_guard_slack ps of full-mode setup,\
    [block_hold_buffers $rooms eco_low_guard] buffers"
}
if {$block_guard && $mode eq "full"} {
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_hold_margin] {
    set pin [$path_end pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master eq "NULL" || ![$master isBlock]} continue
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && abs($setup) < 1e6} {
      dict set rooms $name $setup
      lappend guarded $name
    }
  }
  puts "ECO: [llength $guarded] block pins under the hold margin after the repair,\
    [block_hold_buffers $rooms eco_full_guard] buffers"
}

# LAST HOLD ENDPOINTS (see hold_endpoint_buffers). One round of buffers at the endpoints can bring
# the last ones only to a fraction of a ps on the estimate, so the buffers go in until each
# endpoint has the margin.
# The setup slack that the functional sessions of this ECO left at the input pins of blocks, for
# the shift sessions after them (see hold_endpoint_buffers); flow/eco.sh removes the tables before
# the first session.
set block_setup {}
foreach functional {full low} {
  set path $report_dir/eco_block_setup_$functional.tsv
  if {$mode ne "shift" || ![file exists $path]} continue
  set table [open $path]
  foreach line [split [read $table] \n] {
    if {[llength $line] != 2} continue
    lassign $line name slack
    if {![dict exists $block_setup $name] || $slack < [dict get $block_setup $name]} {
      dict set block_setup $name $slack
    }
  }
  close $table
}
puts "ECO: [dict size $block_setup] block pins with their functional setup slack"

# HOLD AT BLOCK PINS IN THE SHIFT MODE
# A block pin is judged by the setup slack that this ECO's functional sessions left at it, since
# the shift setup slack less the difference of the clocks' periods holds only for paths between
# registers: at a block's scan input the shift setup slack can be half that difference while the
# full session left well over 100 ps of setup there.
if {$mode eq "shift"} {
  puts "ECO: [hold_endpoint_buffers shift $eco_hold_margin eco_block_hold_[file rootname $::env(ECO_OUTPUT)] \
    -block_setup $block_setup] hold buffers at block pins"
  # HOLD FROM THE LEVEL'S INPUTS AT BLOCK PINS. The input budgets count from the register nearest
  # the mean clock arrival, which this level's analysis finds among its own registers and an
  # analysis of the whole chip among all of them. Where the blocks' registers shift earlier than
  # the level's, the chip's reference stands earlier and launches the inputs earlier, so a path
  # from an input into a block keeps the wider margin eco_input_block_hold_margin (see the
  # level's settings) where the level sets one.
  if {[info exists eco_input_block_hold_margin]} {
    puts "ECO: [hold_endpoint_buffers shift $eco_input_block_hold_margin \
      eco_input_hold_[file rootname $::env(ECO_OUTPUT)] -block_setup $block_setup -from inputs] hold buffers\
      at block pins behind the level's inputs"
  }
}
if {[llength $guarded]} {
  set_false_path -hold -to [get_pins $guarded]
}
puts "ECO: [hold_endpoint_buffers $mode $eco_hold_margin eco_hold_$mode]"
if {[llength $guarded]} {
  unset_path_exceptions -hold -to [get_pins $guarded]
}
report_worst_slack -max
report_worst_slack -min
if {$mode ne "shift"} {
  set table [open $report_dir/eco_block_setup_$mode.tsv w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        puts $table "[list [get_full_name $pin] $slack]"
      }
    }
  }
  close $table
}

# SAME-FOOTPRINT SWAPS
# A cell swapped for another of the same size whose pins have the same shapes on the same layers
# (the kit's threshold variants differ only in their implant layer) keeps its place and its nets'
# wires, like an unchanged cell: a net whose wires were removed is estimated from placement as the
# straight line, which over a macro is some 90 ps shorter than the route round it.
proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $shapes]]
  }
  return [lsort $pins]
}

proc same_footprint {old new} {
  return [expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight] \
    && [master_pins $old] eq [master_pins $new]}]
}

set db [ord::get_db]
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$master getName]} {
    set old [$db findMaster [lindex [dict get $before $name] 0]]
    if {$old eq "NULL"} {
      error "ECO: no master [lindex [dict get $before $name] 0] for $name"
    }
    if {[same_footprint $old $master]} {
      incr swapped
    } else {
      lappend changed $inst
      continue
    }
  } elseif {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] cells added or resized, $swapped swapped for a cell of the same footprint"
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
# The legality check leaves out the flow's own padding, as after global route: a repair buffer can
# fail the padding check after a legal placement.
set_placement_padding -global -left 0 -right 0
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# The nets on added, resized or moved cells, nets whose pins changed, and nets that lost their
# wires in the repair lose their wires. The rest, those of same-footprint swaps among them, keep
# their wires, and the detailed router routes only the nets without wires. A global route of the
# whole block then gives every net its guides; it takes seconds at the top, and keeps every wire.
# The incremental global route served before: started ahead of the repair it removed the wires of
# every net that the repair touched (above), and started after it, with each changed net
# disconnected from one pin and connected again, it left some of the changed nets without wires and
# without guides, and the detailed router then left them open.
set lost 0
dict for {name pins} $pins_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    incr lost
  }
}
# Cells that the legalisation moved count as changed too, and so do nets whose pins changed.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    if {$inst ni $changed} {
      lappend changed $inst
      incr moved
    }
  }
}
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
set repinned 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr repinned
    }
  }
}
puts "ECO: $rerouted nets of changed cells ($moved of them moved without a change of cell), $repinned nets whose pins changed and $lost nets that the repair left without wires to route again"
global_route -allow_congestion -congestion_report_file $report_dir/congestion_eco_$mode.rpt
set unwired 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} continue
  incr unwired
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "ECO: [llength $unguided] of $unwired nets without wires have no guides, such as [lrange $unguided 0 4]"
}
puts "ECO: $unwired nets without wires, each with guides"
# The detailed router keeps the finished wires and routes the nets that have none. Its first pass
# still visits the whole block, and the later passes only the places with violations.
if {[info exists ::env(ECO_ROUTE)]} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "ECO: $unrouted signal nets without wires"
  if {$unrouted && [info exists ::env(ECO_ROUTE_ALL)]} {
    # The fallback when the routing among the finished wires stopped: every signal wire is removed
    # and the block is routed again from its guides, as the first route did.
    set removed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "ECO: wires of $removed nets removed ahead of detailed routing"
  }
  # Pins that an earlier attempt of this session left without an access point (DRT-1231): their
  # nets lose their wires too and are routed again. The route among the finished wires can stop so
  # on a pin whose net the ECO has not touched.
  if {[info exists ::env(ECO_NO_ACCESS_PINS)]} {
    foreach name [split [string trim $::env(ECO_NO_ACCESS_PINS)] " "] {
      if {$name eq ""} continue
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $name]]
      }
      if {$iterm eq "NULL"} {
        error "ECO: no pin $name in the database"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
        puts "ECO: net [$net getName] of $name to route again"
      }
    }
  }
  if {$unrouted} {
    detailed_route -output_drc $report_dir/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  } else {
    puts "ECO: no net changed, the routing stands"
  }
  check_placement -verbose
}

write_db $build_dir/$::env(ECO_OUTPUT)
