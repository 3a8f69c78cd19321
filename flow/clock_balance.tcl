# Whitstable-OAM stage gate balancing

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

# Sort the scan flops by the clock gate that drives them: a group gate or a lane stage gate
set block [ord::get_db_block]
set sinks [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set gate [plan::gate_above [$inst findITerm CLK]]
    if {$gate ne {}} {
      dict lappend sinks [$gate getName] $inst
    }
  }
}

# Delay each stage gate whose flops the tree clocks early
# The tree builder taps a stage gate early to allow for the gate and its own subtree, and overshoots: the
# stage flops of a whole lane came 0.8 ns ahead of the rest of their group at the slow corner, which is the
# whole of the shift clock's 0.8 ns arrival budget. Delay cells go in front of the gate's clock pin, one at
# a time, until its flops are within 0.15 ns of its group's other flops.
set tolerance 0.15
set delay_cell sg13g2_dlygate4sd1_1
set inserted 0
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
  while {$target - $arrival > $tolerance && $count < 8} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "$name/CLK"] \
      -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
    set_dont_touch [get_cells clock_balance_$inserted]
    incr count
    incr inserted
    set arrival [plan::mean_arrival $flops]
  }
  if {$count} {
    puts [format "Stage gate %s: flops at %.3f ns against %.3f ns in their group, %.3f ns after %d delay cells" \
      $name $before $target $arrival $count]
  }
}
puts "Stage gate balancing: $inserted delay cells"
