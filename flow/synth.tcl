set level $::env(LEVEL)
set build_dir build/$level
file mkdir $build_dir/reports

source flow/platform.tcl
source flow/$level.tcl

# LIBRARIES
# Synthesis maps at the slow corner. Kit cells and SRAMs that the RTL instantiates stay as cells.
set libs [concat [corner_libs SS] $sram_libs]
foreach lib $libs {
  yosys read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $top --compat vcs --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
if {$level eq "trc_port" && $::env(SOURCES) ne ""} {
  lappend slang_args -G SOURCES=$::env(SOURCES)
}
yosys read_slang {*}$slang_args {*}[lsort [glob rtl/*.sv]]
yosys hierarchy -check -top $top

# GENERIC SYNTHESIS
# No generic ABC pass and no adder map: ABC maps the whole netlist for delay against the kit below.
yosys synth -flatten -top $top -run :fine
yosys synth -top $top -run fine: -noabc
yosys chformal -remove
yosys delete t:\$print

# Registers keep the names of their RTL signals, one bit each, for equivalence and scan.
yosys splitnets
yosys rename -wire t:*DFF*
yosys opt -purge

# FLOPS
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
yosys opt
yosys setundef -zero

# MAPPING
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib [corner_libs SS] {
  lappend liberty_args -liberty $lib
}
yosys abc {*}$liberty_args {*}$dont_use_args \
  -constr $build_dir/abc.constr -D $synth_period
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf {*}$pass_buffer

# The netlist reader takes no parameters, and a black box keeps only its RTL defaults here.
foreach module $blackboxes {
  foreach parameter $blackbox_parameters {
    yosys setparam -unset $parameter t:$module
  }
}

# REPORTS AND NETLIST
yosys tee -o $build_dir/reports/synth_check.txt check
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
yosys tee -q -o $build_dir/reports/synth_stat.json stat -json {*}$stat_args
yosys check -assert -mapped
yosys write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
