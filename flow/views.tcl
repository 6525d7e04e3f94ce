source flow/common.tcl

read_db $build_dir/6_final.odb

# ABSTRACT
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
  exit
}

# TIMING MODEL
# One mode and one corner a session, since with several corners loaded every view gets the slow
# clock-to-output. The mode's constraints are read without input drivers, which the model would
# count into every arc, and without derates, which the top applies to the model.
set mode $::env(MODE)
set corner $::env(CORNER)
read_timing [list $corner]
set ::clock_tree_built 1
read_spef $build_dir/6_final.spef
set ::timing_view 1
read_mode_sdc $mode
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
# CLOCK LATENCY
# The mean arrival at the registers of each clock, from the block's clock pin, which the top's
# clock feed makes up to the specification's insertion delay.
if {$::env(VIEW) eq "latency"} {
  set report [open $build_dir/$top.latency.$mode.$corner w]
  foreach clock [all_clocks] {
    puts $report [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  close $report
  exit
}

write_timing_model -scene $corner -library_name ${top}_${mode}_$corner $build_dir/$top.$mode.$corner.lib
