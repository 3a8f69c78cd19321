# Whitstable-OAM clock tree balancing

proc plan::is_tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Return the first clock gate above a pin on the clock path, through clock buffers and inverters
proc plan::gate_above {iterm} {
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [plan::driver [$iterm getNet]]
    if {$driver eq {}} {
      return {}
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_*lgcp* {return $driver}
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {set iterm [$driver findITerm A]}
      default {return {}}
    }
  }
  return {}
}

proc plan::mean_arrival {flops} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]}]
  }
  return [expr {$total / [llength $flops]}]
}

proc plan::loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc plan::distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  lassign [[$inst findITerm X] getAvgXY] found bx by
  return [expr {abs($x - $bx) + abs($y - $by)}]
}

# Hang each register that the tree left on a trunk net on a leaf buffer of its own level
# The tree builder can leave a register on a net that also drives the leaf buffers of the next level, and
# that net runs as far as the buffers do: on rel7 lane 0's u_queue.slot_count[3] hung on group 1's level-5
# net 830 um from its driver, and its clock pin read 264 ps of slew at typical. A leaf buffer below the same
# net that has fewer than eight loads and is nearer to the register than the trunk's driver takes it. A
# register farther than the tree's 100 um buffer distance from the driver, with no such leaf, gets a new
# leaf buffer of the leaves' own cell beside it.
proc plan::rehang_trunk_registers {block} {
  set moved 0
  set added 0
  foreach net [$block getNets] {
    set driver [plan::driver $net]
    if {$driver eq {} || ![plan::is_tree_buffer $driver]} {
      continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[plan::is_tree_buffer $inst]} {
        set below [[$inst findITerm X] getNet]
        if {$below eq "NULL"} {
          continue
        }
        set leaf 1
        foreach load [$below getITerms] {
          if {![$load isOutputSignal] && [plan::is_tree_buffer [$load getInst]]} {
            set leaf 0
          }
        }
        if {$leaf} {
          lappend leaves $inst
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
        lappend registers $iterm
      }
    }
    if {![llength $leaves]} {
      continue
    }
    foreach register $registers {
      set name [[$register getInst] getName]
      set nearest {}
      set from_driver [plan::distance $register $driver]
      set best $from_driver
      foreach leaf $leaves {
        set leaf_net [[$leaf findITerm X] getNet]
        set distance [plan::distance $register $leaf]
        if {[plan::loads $leaf_net] < 8 && $distance < $best} {
          set nearest $leaf_net
          set best $distance
        }
      }
      if {$nearest ne {}} {
        puts [format "Trunk register %s: from %s to %s, %.0f um away" $name [$net getName] \
          [$nearest getName] [plan::microns $best]]
        $register disconnect
        $register connect $nearest
        incr moved
      } elseif {[plan::microns $from_driver] > 100} {
        lassign [$register getAvgXY] found x y
        insert_buffer -buffer_cell [[[lindex $leaves 0] getMaster] getName] -load_pins [get_pins "$name/CLK"] \
          -location [list [plan::microns $x] [plan::microns $y]] \
          -buffer_name clock_leaf_$added -net_name clock_leaf_net_$added
        puts [format "Trunk register %s: new leaf buffer, %.0f um from %s" $name [plan::microns $from_driver] \
          [$driver getName]]
        incr added
      }
    }
  }
  return [list $moved $added]
}

# Move a stage gate's clock pin up past the buffer that drives it
# The pin stays where it is if the net above has eight loads. A buffer left without loads is listed in
# plan::unloaded and removed once the balancing is done: removing it at once leaves the parasitics
# estimate inconsistent for the delay cells that follow (EST-0104), and remove_buffers on a routed block
# fails in the global router (GRT-0703).
set ::plan::unloaded {}
proc plan::lift_gate {gate} {
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  set driver [plan::driver $net]
  if {$driver eq {} || ![plan::is_tree_buffer $driver]} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  if {[plan::loads $upper] >= 8} {
    return 0
  }
  $iterm disconnect
  $iterm connect $upper
  if {[plan::loads $net] == 0} {
    lappend ::plan::unloaded $driver
  }
  return 1
}

# Remove the buffers left without loads, and any buffer above that only drove them
proc plan::remove_unloaded {} {
  set removed 0
  while {[llength $::plan::unloaded]} {
    set buffer [lindex $::plan::unloaded 0]
    set ::plan::unloaded [lrange $::plan::unloaded 1 end]
    set output [[$buffer findITerm X] getNet]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set above [plan::driver $input]
    if {$above ne {} && [plan::is_tree_buffer $above] && [plan::loads $input] == 0} {
      lappend ::plan::unloaded $above
    }
  }
  return $removed
}

set block [ord::get_db_block]
lassign [plan::rehang_trunk_registers $block] moved added
puts "Trunk registers moved to a leaf buffer: $moved; new leaf buffers: $added"

# Sort the scan flops by the clock gate that drives them: a group gate or a lane stage gate
set sinks [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set gate [plan::gate_above [$inst findITerm CLK]]
    if {$gate ne {}} {
      dict lappend sinks [$gate getName] $inst
    }
  }
}

# Bring each stage gate's flops to within 0.15 ns of its group's other flops
# The tree builder taps a stage gate early to allow for the gate and its own subtree, and both under- and
# overshoots: at the slow corner a whole lane's stage flops came 0.8 ns ahead of the rest of their group,
# the whole of the shift clock's 0.8 ns arrival budget, and on rel7 the delay buffers that it put ahead of
# the output stage gates of lanes 0 and 1 left their port registers 0.58 ns behind the mean of all port
# registers. An early gate gets delay cells ahead of its clock pin, one at a time. A late gate's clock pin
# moves up the tree past one of the tree's buffers at a time, as long as that brings its flops nearer to
# the group. A gate is moved one way only, and never past a delay cell.
set tolerance 0.15
set delay_cell sg13g2_dlygate4sd1_1
set inserted 0
set delays {}
set lifted 0
dict for {name flops} $sinks {
  if {[string match *u_group_gate* $name]} {
    continue
  }
  set stage_gate [$block findInst $name]
  set group_gate [plan::gate_above [$stage_gate findITerm CLK]]
  if {$group_gate eq {} || ![dict exists $sinks [$group_gate getName]]} {
    continue
  }
  set target [plan::mean_arrival [dict get $sinks [$group_gate getName]]]
  set before [plan::mean_arrival $flops]
  set arrival $before
  set count 0
  set clock_pin [get_pins "$name/CLK"]
  while {$target - $before > $tolerance && $target - $arrival > $tolerance && $count < 8} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "$name/CLK"] \
      -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
    lappend delays [[plan::driver [[$stage_gate findITerm CLK] getNet]] getName]
    incr count
    incr inserted
    set arrival [plan::mean_arrival $flops]
  }
  while {$before - $target > $tolerance && $arrival - $target > $tolerance && $count < 8} {
    set driver [plan::driver [[$stage_gate findITerm CLK] getNet]]
    if {$driver eq {} || ![plan::is_tree_buffer $driver]} {
      break
    }
    set saved [expr {[get_property $clock_pin arrival_max_rise] \
      - [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]}]
    if {$saved >= 2 * ($arrival - $target) || ![plan::lift_gate $stage_gate]} {
      break
    }
    incr count
    incr lifted
    set arrival [plan::mean_arrival $flops]
  }
  if {$count} {
    puts [format "Stage gate %s: flops at %.3f ns against %.3f ns in their group, %.3f ns after %d steps" \
      $name $before $target $arrival $count]
  }
}
set removed [plan::remove_unloaded]

# Keep the resizer off the delay cells
# A dont-touch cell takes no new connection, so the delay cells get their supplies first.
global_connect
foreach delay $delays {
  set_dont_touch [get_cells $delay]
}
puts "Stage gate balancing: $inserted delay cells, $lifted buffers passed, $removed buffers removed"
