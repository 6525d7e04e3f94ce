# SESSION
set level $::env(LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports
file mkdir $report_dir
# The Makefile pins the thread count of every stage.
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

source flow/platform.tcl
source flow/$level.tcl

# LIBRARIES
proc read_physical {} {
  global tech_lef cell_lefs sram_lefs level
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $sram_lefs { read_lef $lef }
  if {$level eq "trc_top"} {
    read_lef build/trc_port/trc_port.lef
  }
}

# One corner is loaded for repair, slow and fast together for the reports. The top reads the
# port's timing model of the mode that it analyses.
proc read_timing {corners {mode full}} {
  global sram_libs level
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set libs [corner_libs $corner]
    if {$level eq "trc_top"} {
      lappend libs {*}$sram_libs build/trc_port/trc_port.$mode.$corner.lib
    }
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
}

# Wire parasitics from the kit's correlation. Clock wires take M5's resistance and a capacitance
# fitted to the extracted trees of the level, since the tree's nets are routed with double spacing
# and the correlation's M5 value put every tree 30 to 55 ps late.
proc set_wire_parasitics {} {
  global platform_dir clock_wire_capacitance
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -resistance 0.0193 -capacitance $clock_wire_capacitance
}

# SHIFT REPAIR SETUP MARGIN
# In the shift mode every path runs on scan_clk, whose period and setup uncertainty are larger than
# those of the functional clock that the same path takes in the full and low modes. A hold buffer
# added in the shift mode keeps the functional setup slack above setup_margin only while the shift
# setup slack stays above that difference. In the top's closure run T9 the shift repair ran against
# the plain setup margin, and its 2,280 hold buffers left 1,307 full-mode setup misses (two 110 ps
# buffers on port 3's cq_valid path among them).
# The difference of each functional clock (ps), from the shift mode's constraints.
proc shift_setup_differences {} {
  global level
  set file [open sdc/$level.shift.sdc]
  set text [read $file]
  close $file
  set uncertainty {}
  foreach {line value clock} [regexp -all -inline {set_clock_uncertainty -setup (\S+) \[get_clocks (\S+)\]} $text] {
    dict set uncertainty $clock $value
  }
  if {![dict exists $uncertainty scan_clk]} {
    error "shift setup margin: no setup uncertainty of scan_clk in sdc/$level.shift.sdc"
  }
  set scan_period [get_property [get_clocks scan_clk] period]
  set differences {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "scan_clk"} continue
    if {![dict exists $uncertainty $name]} {
      error "shift setup margin: no setup uncertainty of $name in sdc/$level.shift.sdc"
    }
    dict set differences $name [expr {max(0.0, $scan_period - [get_property $clock period] - \
      ([dict get $uncertainty scan_clk] - [dict get $uncertainty $name]))}]
  }
  return $differences
}

# The margin for repair_timing in the shift mode: the largest difference, which guards every path.
proc shift_setup_margin {} {
  global setup_margin
  set margin [expr {[tcl::mathfunc::max 0.0 {*}[dict values [shift_setup_differences]]] + $setup_margin}]
  puts [format "shift repair setup margin: %.1f ps" $margin]
  return $margin
}

# The registers below a clock net, through buffers, inverters and clock gates, by their timing
# names. Database names escape the brackets of bus bits, and timing names do not. Given the name of
# a list, the clock gates are not passed but added to that list, so the free registers remain.
proc clock_sinks {root_net {gates_name ""}} {
  if {$gates_name ne ""} {
    upvar 1 $gates_name gates
    set passed {^(BUF|INV)}
  } else {
    set passed {^(BUF|INV|ICG)}
  }
  set sinks {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$gates_name ne "" && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
        continue
      }
      if {[regexp $passed $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        dict set sinks [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $sinks
}

# The mean arrival (ps) at the registers that a root's tree reaches, at the slow corner, from the
# constraints' own measure of clock arrivals. The clock mux's own flops sit ahead of the root and
# are left out.
proc tree_mean {clock root_net} {
  set sinks [clock_sinks $root_net]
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

# The functional clock of each register (by instance name), from the root whose tree reaches it.
proc register_roots {} {
  global clock_roots
  set block [ord::get_db_block]
  set roots {}
  foreach {clock root_pin} $clock_roots {
    foreach register [dict keys [clock_sinks [[$block findITerm $root_pin] getNet]]] {
      dict set roots $register $clock
    }
  }
  return $roots
}

# LAST HOLD ENDPOINTS
# Repair can leave endpoints short of the margin, where its setup margin, which in the shift mode
# guards the fastest clock's paths, bars a buffer that the endpoint's own clock could take. Each
# such endpoint gets a hold buffer right ahead of its pin, in rounds, until it has the margin. An
# endpoint keeps room in its setup slack for one more buffer: in the shift mode the difference of
# the clock that its register takes in the functional modes, and that of the fastest clock where
# the endpoint is a pin of the level.
#
# With -block_setup, only the input pins of blocks that the dictionary names are judged, each by
# the smaller of its own setup slack and the functional setup slack that the dictionary gives,
# since a path from an input of the level to a block pin has other budgets in the functional
# modes. With -from inputs, only the paths from the level's inputs count, and the margin is judged
# on them alone. Returns the number of buffers.
proc hold_endpoint_buffers {mode margin prefix args} {
  global setup_margin eco_hold_buffer eco_hold_buffer_room
  set at_blocks [dict exists $args -block_setup]
  set block_setup [expr {$at_blocks ? [dict get $args -block_setup] : {}}]
  set start {}
  if {[dict exists $args -from] && [dict get $args -from] eq "inputs"} {
    set start [list -from [all_inputs -no_clocks]]
  }
  set floors {}
  set roots {}
  set widest 0.0
  if {$mode eq "shift" && !$at_blocks} {
    set floors [shift_setup_differences]
    set widest [tcl::mathfunc::max 0.0 {*}[dict values $floors]]
    set roots [register_roots]
  }
  set index 0
  foreach round {1 2 3} {
    set short 0
    foreach corner {FF SS} {
      # Names first, since a buffer changes the timing graph under the path ends.
      set names {}
      foreach path_end [find_timing_paths {*}$start -path_delay min -corner $corner \
          -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
        set name [get_full_name [$path_end pin]]
        if {!$at_blocks || [dict exists $block_setup $name]} {
          lappend names $name
        }
      }
      foreach name $names {
        set pin [get_pins -quiet $name]
        set on_register [expr {$pin ne "" && !$at_blocks}]
        if {$pin eq ""} {
          set pin [get_ports $name]
        }
        if {[llength $start]} {
          set ends [find_timing_paths {*}$start -to $pin -path_delay min -corner $corner \
            -group_path_count 1 -endpoint_path_count 1]
          if {![llength $ends] || [get_property [lindex $ends 0] slack] >= $margin} continue
        } elseif {[get_property $pin slack_min] >= $margin} {
          continue
        }
        set setup [get_property $pin slack_max]
        set difference 0.0
        if {$at_blocks} {
          set setup [expr {min($setup, [dict get $block_setup $name])}]
        } elseif {$mode eq "shift" && !$on_register} {
          set difference $widest
        } elseif {$mode eq "shift" && ![string match */SI $name]} {
          # A scan input is timed in the shift mode only.
          set difference $widest
          set register [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $roots $register] && [dict exists $floors [dict get $roots $register]]} {
            set difference [dict get $floors [dict get $roots $register]]
          }
        }
        if {$setup < $difference + $setup_margin + $eco_hold_buffer_room} {
          puts "hold endpoint $name left short, setup slack $setup"
          continue
        }
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins $name \
          -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        incr index
        incr short
      }
    }
    if {!$short} break
  }
  puts "$index hold buffers at endpoints"
  return $index
}

proc read_mode_sdc {mode} {
  global level
  source flow/strict_sdc.tcl
  read_sdc sdc/$level.$mode.sdc
  strict_sdc_done
}

# The flow's own steps see the scan enable as a signal of the mode's core clock instead of a
# constant. Its net is then buffered like any other, which repair skips on a constant net, and the
# registers behind clock gates stay timed in the shift mode, where OpenSTA passes no clock edge
# through a gate whose test enable is held at 1. The enable changes only while the clocks wait,
# so it gets no hold repair. The sign-off run reads the constraints as they are.
# The repair steps also free the stopped scan clock of the functional modes, so that its long net
# to the test muxes and the port pins gets an input buffer and repeaters before the shift mode's
# hold repair sees it. Reports leave it stopped, since it has no delay in those modes.
proc read_flow_sdc {mode {repair 1}} {
  read_mode_sdc $mode
  set enable [get_ports scan_en]
  unset_case_analysis $enable
  set_input_delay 0 -clock [dict get {full clk_dbg low clk_aon shift scan_clk} $mode] $enable
  set_false_path -hold -from $enable
  if {$repair && $mode ne "shift"} {
    unset_case_analysis [get_ports scan_clk]
  }
}

# CONSTRAINTS ON PARASITICS
# Once the tree is built, the port budgets count from the register nearest the registers' mean
# clock arrival, which the constraints pick by the arrivals of the moment they are read. Read
# before any parasitics, they picked by arrivals without wires: in the clean run C6 the top's last
# low ECO session counted the link inputs from a register 320.2 ps from the pin at FF, while on the
# extracted wires the register nearest the mean is at 302.9 ps. The session read +14.2 ps of hold
# on link0_payload[99] and the sign-off -3.4 ps. So a stage that reads the constraints after the
# tree loads its parasitics first, reads the constraints and loads the parasitics again, since the
# timer times a port load that the constraints set wrongly until the parasitics are read again.
# LOAD is the script that loads the stage's parasitics.
proc read_flow_sdc_on_parasitics {mode load {repair 1}} {
  uplevel #0 $load
  read_flow_sdc $mode $repair
  uplevel #0 $load
}

# The kit's hold buffers (HB*) are barred with the other weak cells, but they give the most hold
# delay for their area, so repair may use them.
proc set_repair_cells {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  unset_dont_use [get_lib_cells HB*]
}
