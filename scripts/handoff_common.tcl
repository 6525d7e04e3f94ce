# A missing input means the check cannot run, which fails it.
proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL hand-off SDC: cannot run, missing file $path"
    exit 2
  }
  return $path
}

# Liberty of one corner, with the port's model of the mode at the top
proc handoff_libs {level mode corner} {
  global sram_libs
  set libs {}
  foreach lib [corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [ungated_copy $lib]
    }
    lappend libs $lib
  }
  lappend libs {*}$sram_libs
  if {$level eq "trc_top"} {
    lappend libs build/trc_port/trc_port.$mode.$corner.lib
  }
  return $libs
}

# The kit's clock gates qualify their clock-to-output fall arc with 'when : (ENA) + (!ENA * SE)'.
# OpenSTA does not resolve that to 1 while SE is held at 1 and ENA is unknown, so in the shift mode
# no clock edge passes a gate and every register behind one drops out of the analysis. The
# sequential libraries are therefore read from copies under build/liberty without that condition,
# which leaves the gate's function as it is whenever SE or ENA is 1.
proc ungated_copy {lib} {
  set copy build/liberty/[file tail $lib]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib]} {
    return $copy
  }
  set input [open $lib]
  set text [read $input]
  close $input
  set count [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {!$count} {
    error "$lib: no clock gate condition found to remove"
  }
  file mkdir build/liberty
  set output [open $copy.[pid] w]
  puts -nonewline $output $text
  close $output
  file rename -force $copy.[pid] $copy
  return $copy
}

# Object queries whose every pattern must match, and the max-delay exceptions as read. OpenSTA's
# own warning on a pattern that matches nothing fails inside a wrapper, because it looks for the
# SDC line in the caller's frame, so the wrapper asks quietly and raises the error itself.
proc strict_queries {} {
  set ::max_delays {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::quiet_$command
    proc ::$command {args} [format {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {![llength [::quiet_%1$s -quiet {*}$options $pattern]]} {
            error "%1$s $pattern matches nothing"
          }
        }
      }
      set found [::quiet_%1$s -quiet {*}$args]
      if {![llength $found] && "-quiet" ni $options} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $command]
  }
  rename ::set_max_delay ::counted_set_max_delay
  proc ::set_max_delay {args} {
    lappend ::max_delays $args
    ::counted_set_max_delay {*}$args
  }
}
