source flow/common.tcl

read_physical
read_verilog $build_dir/1_synth.v
link_design $top

# MEASURED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set block_width 0.0
set block_height 0.0
set block_count 0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    if {[$master getName] in $block_masters} {
      set block_width $width
      set block_height $height
      incr block_count
    } else {
      set sram_height [expr {max($sram_height, $height)}]
    }
  } else {
    # Flops count at the size of their scan twins, which replace them before placement.
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
      set width [expr {[$twin getWidth] / double($dbu)}]
      set height [expr {[$twin getHeight] / double($dbu)}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# OUTLINE
# The core is sized from the synthesized area at the planned utilization and aspect ratio. At the
# top it must also hold the port row over the bank row, which bounds its width and height.
set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set core_width [expr {sqrt($core_area / $aspect)}]
if {$block_count} {
  set row_width [expr {$block_count * $block_width + ($block_count - 1) * $block_channel + 2 * $block_side_gap}]
  set core_width [expr {max($core_width, $row_width)}]
}
set core_height [expr {$core_area / $core_width}]
if {$block_count} {
  set core_height [expr {max($core_height, $block_top_gap + $block_height + $bank_channel + $sram_height)}]
}

set site_width 0.054
set row_height 0.270
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# A die width of 0.024 um over a multiple of the M5 pitch keeps the pins on track when the
# block is mirrored about its vertical axis.
set track 0.048
set die_width [expr {$core_width + 2 * $core_margin}]
set die_width [expr {(ceil(($die_width - 0.024) / $track) * $track) + 0.024}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $track) * $track}]

# Since RTL freeze the outline is fixed, and the core takes the whole sites and rows inside it.
if {[info exists die_outline]} {
  lassign $die_outline die_width die_height
  set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
  set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
}
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $report_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $build_dir/2_1_outline.odb
