# Clocks a port reaches

namespace eval ::reached {
  variable instance_clocks {}
}

# Return the clocks on an instance's clock pins, found once for each instance
proc ::reached::clocks_of {instance} {
  variable instance_clocks
  set name [get_full_name $instance]
  if {![dict exists $instance_clocks $name]} {
    set found {}
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        foreach clock [get_property $pin clocks] {
          lappend found [get_name $clock]
        }
      }
    }
    dict set instance_clocks $name [lsort -unique $found]
  }
  return [dict get $instance_clocks $name]
}

# Return the clocks of the registers and clock gates a port's data reaches, and the other ports it reaches
# An input is followed to the checks in its fanout and an output back to the launches in its fanin, through
# enabled arcs only, so that the mode's case analysis holds. Antenna diodes and other cells without a
# clock pin add nothing.
proc ::reached::port {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  set clocks {}
  set ports {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      if {[get_full_name $pin] ne [get_full_name $port]} {
        lappend ports [get_full_name $pin]
      }
    } else {
      lappend clocks {*}[clocks_of [get_cells -of_objects $pin]]
    }
  }
  return [list [lsort -unique $clocks] [lsort -unique $ports]]
}
