# TOP GRID
# Every M6 strap lies over a rail of each net, so the rails cannot stack straight up to M7.
# M5 straps take them to M6 instead, as in the port. The port and SRAM halos cut many of these
# straps, so their pitch is 5.4 um to keep the rows in the channels and beside the macros close
# to one.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.488
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
# Each bump feeds a single point on M9, so the SRAM row's current spreads from a few bumps
# along M8 and M9. Neither layer carries signals, so both are filled with straps at their
# maximum width of 2.0 um and the 1.0 um wide-metal spacing.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the V6 and V8 spacing rules, so the cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM ROW
# Extra M6 straps halve the M6 pitch over the SRAM row, which shortens the M5 runs inside each
# SRAM and doubles its M5 to M6 vias. They stop below the top of the tallest SRAM, so the rows
# above keep their M6 tracks.
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set sram_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set sram_row_height [expr {double($sram_top - $core_bottom) / [$block getDbUnitsPerMicron]}]
set row_straps [expr {int(($sram_row_height - 8.1 - 0.672) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 8.1 \
  -number_of_straps $row_straps

# SRAM GRID
# The SRAM supply pins are M4 rails, which M5 straps over each macro join to the M6 straps.
# The core's M7 straps mostly pass beside the narrow SRAMs, so M7 straps over each macro take
# its current straight up to M8.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.488
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

# PORT BLOCKS
# The north halo is 1.0 um, just under the placement halo. At the full halo the M5 straps stop
# short of the first row above the ports, whose VDD rail is then fed only in the channels.
define_pdn_grid -name port -voltage_domains CORE -macro -cells $block_masters \
  -halo [list $macro_halo $macro_halo $macro_halo 1.0]
add_pdn_connect -grid port -layers {M5 M6}
