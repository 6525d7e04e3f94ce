# ASAP7 KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LVT comes first because flops, tie cells and clock buffers are taken from it.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# LIBERTY BY CORNER
proc corner_libs {corner} {
  global lib_dir vt_names
  set libs {}
  foreach vt $vt_names {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# SRAM MACROS
# The fakeram and fakeregfile views are typical only, so every corner reads the same file.
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

# CELL CHOICES
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# PHYSICAL CELLS
set filler_cells {}
foreach size {10 6 4 2 1} {
  lappend filler_cells DECAPx${size}_ASAP7_75t_L
}
lappend filler_cells FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
set physical_cells [list $tap_cell {*}$filler_cells]
