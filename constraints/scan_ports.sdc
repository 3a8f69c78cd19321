# Port budgets on the shift clocks

set constraints [file dirname [info script]]
source [file join $constraints port_budget.tcl]
source [file join $constraints reached_clocks.tcl]

# Find the shift clocks of the registers each port reaches
# The flow forms the scan groups by region after placement, so a port's registers need not be on the
# group of its lane. The clocks are read from the netlist, inputs first, so that an output fed by an
# input takes that input's clocks as well.
set shift_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set data_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {![string match scan_phase* [get_full_name $port]] && [get_full_name $port] ni {core_rst_n test_rst_n}} {
    lappend data_ports $port
  }
}
set port_clocks {}
set unreached {}
foreach port $data_ports {
  set name [get_full_name $port]
  lassign [reached::port $port] clocks ports
  foreach other $ports {
    if {[dict exists $port_clocks $other]} {
      lappend clocks {*}[dict get $port_clocks $other]
    }
  }
  set clocks [lsort -unique $clocks]
  foreach clock $clocks {
    if {$clock ni $shift_clocks} {
      error "$name reaches registers on $clock, which has no budget in the scan modes"
    }
  }

  # Give a port that reaches no register shift_clk0, so that a feedthrough between two such ports is
  # still timed within one shift period
  if {![llength $clocks]} {
    set clocks shift_clk0
    lappend unreached $name
  }
  dict set port_clocks $name $clocks
}

# Budget 16 ns of the 40 ns shift period against each clock found
foreach clock $shift_clocks {
  set inputs {}
  set outputs {}
  dict for {name clocks} $port_clocks {
    if {$clock ni $clocks} continue
    if {[get_property [get_ports $name] direction] eq "input"} {
      lappend inputs $name
    } else {
      lappend outputs $name
    }
  }
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 16.0 -add_delay [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 16.0 -add_delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 -add_delay [get_ports $outputs]
  }
}

# Time scan_phase against test_clk with the south edge's 4.35 ns instead of 16 ns of a shift period.
# The phase counter changes on every test_clk edge, so the output holds a value for 10 ns at most and
# cannot be valid over a 16 ns window before any edge.
set_port_budget [at_mean_arrival test_clk] [get_ports scan_phase*] 4.35

# Put the resets on the clocks of the registers they reach, with their paths bounded as asynchronous inputs
# In the scan modes core_rst_n bypasses its synchronizers and reaches the reset pins of every group.
foreach name {core_rst_n test_rst_n} {
  set clocks [lindex [reached::port [get_ports $name]] 0]
  if {![llength $clocks]} {
    error "$name reaches no register"
  }
  foreach clock $clocks {
    set_input_delay 0.0 -clock $clock -add_delay [get_ports $name]
  }
  dict set port_clocks $name $clocks
}

# Cut the paths of a port between groups
# A port that reaches several groups carries one delay for each group's clock, and the timer would pair
# the delay of one group with the edges of another, 10 to 30 ns away. Each group's registers meet that
# group's budget only.
set shared {}
dict for {name clocks} $port_clocks {
  if {[llength $clocks] < 2} continue
  lappend shared $name
  set port [get_ports $name]
  foreach clock $clocks {
    set others [get_clocks [lsearch -all -inline -exact -not $clocks $clock]]
    if {[get_property $port direction] eq "input"} {
      set_false_path -from [get_clocks $clock] -through $port -to $others
    } else {
      set_false_path -from $others -through $port -to [get_clocks $clock]
    }
  }
}

# Report the ports on several groups and on none
puts "Scan ports: [llength $data_ports] budgeted on the shift clocks, [llength $shared] ports on more than one clock: $shared"
puts "Scan ports: [llength $unreached] reach no register and are timed on shift_clk0: $unreached"
