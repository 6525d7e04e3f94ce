# STRICT OBJECT QUERIES
# While an SDC is read, a query that matches nothing is an error instead of a warning, and every
# max-delay exception is kept so that the flow can show that it covers at least one path.
set ::strict_exceptions {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::strict_plain_$command] ne ""} continue
  rename ::$command ::strict_plain_$command
  proc ::$command {args} [format {
    set found [::strict_plain_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "SDC: %1$s $args matches nothing"
    }
    return $found
  } $command]
}
if {[info commands ::strict_plain_set_max_delay] eq ""} {
  rename ::set_max_delay ::strict_plain_set_max_delay
  proc ::set_max_delay {args} {
    lappend ::strict_exceptions $args
    ::strict_plain_set_max_delay {*}$args
  }
}

proc strict_sdc_done {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells set_max_delay} {
    rename ::$command {}
    rename ::strict_plain_$command ::$command
  }
}
