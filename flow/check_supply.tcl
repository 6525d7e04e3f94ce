# SUPPLY CHECKS
# Every supply pin must be on its net, and each net must reach all of its pins without a break.
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "unconnected supply pins: [lrange $floating 0 9] ([llength $floating] in all)"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
