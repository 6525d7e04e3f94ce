# SESSION
set level $::env(LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count 8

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

# The kit's hold buffers (HB*) are barred with the other weak cells, but they give the most hold
# delay for their area, so repair may use them.
proc set_repair_cells {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  unset_dont_use [get_lib_cells HB*]
}
