# Whitstable-OAM scan chains

proc plan::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Return the net that feeds an input port's loads: past its port buffer, or through a new buffer
proc plan::input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  if {[llength $loads] == 0} {
    return [buffer_from $net $bterm]
  }
  return $net
}

# Insert a buffer for a port after the given net, at the port's pin, and return the buffer's output net
proc plan::buffer_from {net bterm} {
  set block [ord::get_db_block]
  set name [regsub -all {\W+} "[$bterm getName]_buffer" _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# Drive an output port from a net, through its port buffer, and drop the tie cell that held it
proc plan::drive_output {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver [driver $port_net]
  if {$driver ne {} && [is_buffer $driver]} {
    set input [$driver findITerm A]
    set tied [$input getNet]
    $input connect $net
  } else {
    set tied $port_net
    set bterm [$block findBTerm $port]
    $bterm connect [buffer_from $net $bterm]
  }
  set tie [driver $tied]
  if {$tie ne {} && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

# Return a list split in two by one of its fields: the first part holds units of exactly the given weight
# Units are {x y weight ...}. Walking in order of the field, a unit that would overfill the first part goes to
# the second, so only units near the cut change sides.
proc plan::split_units {units field first} {
  set near {}
  set far {}
  set taken 0
  foreach unit [lsort -real -index $field $units] {
    set weight [lindex $unit 2]
    if {$taken + $weight <= $first} {
      lappend near $unit
      incr taken $weight
    } else {
      lappend far $unit
    }
  }
  if {$taken != $first} {
    utl::error FLW 906 "Scan groups: split at $taken flops, not $first"
  }
  return [list $near $far]
}

proc plan::permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

set block [ord::get_db_block]
set group_count 4
set chains_per_group 4

# Find the group gates' clock nets
for {set group 0} {$group < $group_count} {incr group} {
  set gate [$block findInst "u_clock_control.u_group_gate$group.u_cell"]
  if {$gate eq "NULL"} {
    utl::error FLW 907 "Group clock gate $group not found"
  }
  set group_net($group) [[$gate findITerm GCLK] getNet]
}

# Collect the clock units of every group: a scan flop on the group's clock, or a lane stage gate with its flops
# Macros stay on the clock that the RTL gives them, since they hold no scan flop.
set units {}
set scan_flops 0
for {set group 0} {$group < $group_count} {incr group} {
  foreach iterm [$group_net($group) getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      set members [list $inst]
    } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set members {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[$load getInst] findITerm SCD] ne "NULL" && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK"} {
          lappend members [$load getInst]
        }
      }
    } else {
      continue
    }
    if {[llength $members] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign [$member getLocation] member_x member_y
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
    }
    set weight [llength $members]
    lappend units [list [expr {$x / $weight}] [expr {$y / $weight}] $weight $group $iterm $members]
    incr scan_flops $weight
  }
}
set all_scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr all_scan_flops
  }
}
if {$scan_flops != $all_scan_flops} {
  utl::error FLW 908 "Scan groups reach $scan_flops of $all_scan_flops scan flops"
}

# Form four regions of equal flop count: west and east halves, each cut into south and north
# Groups then differ by one flop at most, and each shift clock's tree stays compact.
set sizes {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend sizes [expr {$scan_flops / $group_count + ($group < $scan_flops % $group_count)}]
}
lassign [plan::split_units $units 0 [expr {[lindex $sizes 0] + [lindex $sizes 1]}]] west east
set regions [concat [plan::split_units $west 1 [lindex $sizes 0]] [plan::split_units $east 1 [lindex $sizes 2]]]

# Give each region the group whose RTL flops it holds most of, so that the fewest clock pins move
set best -1
foreach order [plan::permutations {0 1 2 3}] {
  set kept 0
  foreach region $regions group $order {
    foreach unit $region {
      if {[lindex $unit 3] == $group} {
        incr kept [lindex $unit 2]
      }
    }
  }
  if {$kept > $best} {
    set best $kept
    set region_group $order
  }
}

# Move the units of each region onto its group's clock
set groups [dict create]
set moved 0
foreach region $regions group $region_group {
  foreach unit $region {
    lassign $unit x y weight rtl_group iterm members
    if {$rtl_group != $group} {
      $iterm disconnect
      $iterm connect $group_net($group)
      incr moved $weight
    }
    dict lappend groups $group {*}$members
  }
}
puts "Scan groups: $scan_flops flops in regions of [join $sizes {, }], $moved flops moved from their RTL group"

# Stitch four chains a group, chain 4g + k in group g, so that no chain mixes shift clocks
# The group's flops are threaded in bands, bottom up, turning at the end of each band, and the thread is cut
# into four chains whose lengths differ by one flop at most. For N flops over an area W x H the band height
# sqrt(3 W H / N) balances the zigzag inside the bands (N h / 3) against the runs along them (W H / h). A
# synchronizer's first stage never ends a chain.
set scan_enable [plan::input_net scan_en]
set definitions {}
foreach group [lsort -integer [dict keys $groups]] {
  set flops [dict get $groups $group]
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1)
                  * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set band [expr {max(1, round(sqrt(3 * $area / [llength $flops])))}]
  set thread {}
  foreach flop $flops x $xs y $ys {
    set row [expr {$y / $band}]
    lappend thread [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set thread [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $thread]] {lindex $entry 2}]
  set start 0
  for {set k 0} {$k < $chains_per_group} {incr k} {
    set chain [expr {$chains_per_group * $group + $k}]
    set length [expr {[llength $thread] / $chains_per_group + ($k < [llength $thread] % $chains_per_group)}]
    set members [lrange $thread $start [expr {$start + $length - 1}]]
    incr start $length
    if {[regexp -nocase {sync.*\\?\[0\\?\]} [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }
    set previous [plan::input_net "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm SCE] connect $scan_enable
      [$flop findITerm SCD] connect $previous
      set output [$flop findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_link_[regsub -all {[][$.]} [$flop getName] _]"]
      }
      set previous [$output getNet]
    }
    plan::drive_output "scan_out\[$chain\]" $previous
    lappend definitions [list $chain $group $members]
    puts [format "Scan chain %2d, group %d: %5d flops in %.0f um bands, %s to %s" $chain $group \
      [llength $members] [plan::microns $band] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

# Write the chain and phase definitions for the hand-off and the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# Whitstable-OAM scan chains and shift phases"
puts $file "# Generated by flow/scan_chains.tcl from the placed database. Do not edit."
puts $file "#"
puts $file "# phase GROUP CLOCK TEST_CLK_CYCLE: group gate GROUP passes the test_clk pulse that follows scan_phase == GROUP"
puts $file "# chain CHAIN GROUP CLOCK SCAN_IN SCAN_OUT LENGTH"
puts $file "# flop CHAIN POSITION INSTANCE, position 0 next to scan_in"
for {set group 0} {$group < $group_count} {incr group} {
  puts $file "phase $group shift_clk$group $group"
}
foreach definition $definitions {
  lassign $definition chain group members
  puts $file "chain $chain $group shift_clk$group scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
}
foreach definition $definitions {
  lassign $definition chain group members
  set position 0
  foreach flop $members {
    puts $file "flop $chain $position [$flop getName]"
    incr position
  }
}
close $file
