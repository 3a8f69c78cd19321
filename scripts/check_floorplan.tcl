# Whitstable-OAM floorplan and scan check

set results $::env(CHECK_RESULTS)
set settings_file $::env(CHECK_SETTINGS)
set chains_later [expr {[info exists ::env(CHECK_CHAINS_LATER)] && $::env(CHECK_CHAINS_LATER)}]
set ::violations 0

proc violation {message} {
  incr ::violations
  puts "VIOLATION: $message"
}

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc contains {outer inner} {
  return [expr {[lindex $outer 0] <= [lindex $inner 0] && [lindex $outer 1] <= [lindex $inner 1]
                && [lindex $outer 2] >= [lindex $inner 2] && [lindex $outer 3] >= [lindex $inner 3]}]
}

# Return the notch, the hard placement blockage in the die's northeast corner, or nothing
proc find_notch {block} {
  set die [rect [$block getDieArea]]
  foreach blockage [$block getBlockages] {
    set box [rect [$blockage getBBox]]
    if {![$blockage isSoft] && [lindex $box 2] == [lindex $die 2] && [lindex $box 3] == [lindex $die 3]
        && [lindex $box 0] > [lindex $die 0] && [lindex $box 1] > [lindex $die 1]} {
      return $box
    }
  }
  return {}
}

# Read the flow settings
set settings [dict create]
set file [open $settings_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
  if {[string match *TopMetal2* $line] && ![string match #* [string trim $line]]} {
    violation "settings name TopMetal2: [string trim $line]"
  }
}
close $file
puts "Settings: $settings_file"

# Check the routing layers in the settings
foreach {name layer} {MIN_ROUTING_LAYER Metal1 MAX_ROUTING_LAYER Metal5} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  if {$value ne $layer} {
    violation "$name is $value, not $layer"
  }
}

# Check the utilization over the L at the floorplan stage, before placement buffers and repairs add cells
set block [load_block $results/2_floorplan.odb]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [rect [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set notch [find_notch $block]
if {$notch eq {}} {
  violation "the floorplan has no notch blockage in the die's northeast corner"
  set notch [list $core_x2 $core_y2 $core_x2 $core_y2]
}
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set notch_in_core [expr {max(0, $core_x2 - max($core_x1, [lindex $notch 0]))
                         * max(0, $core_y2 - max($core_y1, [lindex $notch 1])) / $dbu / $dbu}]
set l_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) / $dbu / $dbu - $notch_in_core}]
set utilization [expr {100 * ($cells + $macros) / $l_area}]
set target [dict get $settings OAM_UTILIZATION]
puts [format "Utilization at the floorplan stage: (cells %.3f + macros %.3f mm2) / L core %.3f mm2 = %.1f%%, target %s +/- 2" \
  [expr {$cells / 1e6}] [expr {$macros / 1e6}] [expr {$l_area / 1e6}] $utilization $target]
if {abs($utilization - $target) > 2} {
  violation [format "utilization %.1f%% at the floorplan stage is outside %s +/- 2 points" $utilization $target]
}

# Load the placed design
set block [load_block $results/3_place.odb]
set tech [[$block getDataBase] getTech]
set die [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]
set notch [find_notch $block]
if {$notch eq {}} {
  violation "the placed design has no notch blockage in the die's northeast corner"
  set notch [list [lindex $die 2] [lindex $die 3] [lindex $die 2] [lindex $die 3]]
}
puts "Placed design: $results/3_place.odb, notch [lmap v $notch {expr {$v / $dbu}}] um"

# Check the notch: no cell, no row, no supply shape, and an obstruction over it on every metal layer
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [rect [$inst getBBox]] $notch]} {
    violation "cell [$inst getName] ([[$inst getMaster] getName]) lies in the notch"
  }
}
foreach row [$block getRows] {
  if {[overlaps [rect [$row getBBox]] $notch]} {
    violation "row [$row getName] runs into the notch"
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [contains [rect $box] $notch]} {
      set covered 1
    }
  }
  if {!$covered} {
    violation "no obstruction covers the notch on [$layer getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [rect $box] $notch]} {
        violation "supply shape of [$net getName] at [lmap v [rect $box] {expr {$v / $dbu}}] enters the notch"
      }
    }
  }
}
puts "Notch: checked"

# Check every macro: R0 or MX, inside the core, out of the notch, and kept clear by a hard blockage of 10 um or more
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [rect [$inst getBBox]]
  if {[$inst getOrient] ni {R0 MX}} {
    violation "macro $name is in [$inst getOrient], not R0 or MX"
  }
  if {![contains $core $box]} {
    violation "macro $name lies outside the core"
  }
  if {[overlaps $box $notch]} {
    violation "macro $name enters the notch"
  }
  set halo [expr {round(10 * $dbu)}]
  set keep_out [list [expr {max([lindex $core 0], [lindex $box 0] - $halo)}] \
    [expr {max([lindex $core 1], [lindex $box 1] - $halo)}] \
    [expr {min([lindex $core 2], [lindex $box 2] + $halo)}] \
    [expr {min([lindex $core 3], [lindex $box 3] + $halo)}]]
  set kept 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [contains [rect [$blockage getBBox]] $keep_out]} {
      set kept 1
    }
  }
  if {!$kept} {
    violation "macro $name has no hard keep-out of 10 um around it"
  }
}
puts "Macros: $macro_count checked"

# Return the side a pin belongs on: west, east below the notch, south, or a face of the notch by uplink lane
proc pin_side {name widths} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
  switch -glob $name {
    qm_* {return west}
    cl_* {return east}
    up_* {
      set lane [expr {$bit eq {} ? 0 : $bit / ([dict get $widths $base] / 2)}]
      return [expr {$lane == 0 ? "notch west face" : "notch south face"}]
    }
    default {return south}
  }
}

# Check every signal pin against its side
set widths [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
    dict set widths $base [expr {max($width, $bit + 1)}]
  }
}
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $notch notch_x1 notch_y1
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set side [pin_side $name $widths]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [rect $box]
    }
  }
  if {[llength $boxes] == 0} {
    violation "pin $name has no shape"
    continue
  }
  lassign [lindex $boxes 0] x1 y1 x2 y2
  switch $side {
    west {set ok [expr {$x1 == $die_x1}]}
    east {set ok [expr {$x2 == $die_x2 && $y2 <= $notch_y1}]}
    south {set ok [expr {$y1 == $die_y1}]}
    "notch west face" {set ok [expr {$x2 == $notch_x1 && $y1 >= $notch_y1}]}
    "notch south face" {set ok [expr {$y2 == $notch_y1 && $x1 >= $notch_x1}]}
  }
  if {!$ok} {
    violation [format "pin %s at %.2f %.2f is not on the %s" $name [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] $side]
  }
}
puts "Pins: $pin_count checked"

# Check that no shape uses TopMetal2: wires, supply wires, vias and pins
set top [$tech findLayer TopMetal2]
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set hit [expr {[$via getTopLayer] eq $top}]
      } else {
        set hit [expr {[$box getTechLayer] eq $top}]
      }
      incr top_shapes $hit
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer_name [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
      if {$layer_name eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top} {
        incr top_shapes
      }
    }
  }
}
if {$top_shapes} {
  violation "$top_shapes shapes on TopMetal2"
}
puts "TopMetal2: checked"

# Return the next link of a scan chain after a net, through any buffers: {flop INSTANCE} for the scan flop it
# feeds, else {port NAME} for the scan output, or any other output port, it drives. Several candidates come
# back as a list.
proc chain_targets {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend flops [list flop $cell]
      } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm X] getNet]
      }
    }
  }
  set scan_ports [lsearch -all -inline -index 1 -glob $ports scan_out*]
  set targets [expr {[llength $flops] ? $flops : ([llength $scan_ports] ? $scan_ports : $ports)}]
  return [expr {[llength $targets] == 1 ? [lindex $targets 0] : $targets}]
}

# Return the group clock gate that clocks an instance, through clock buffers, inverters and stage gates
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver {}
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[regexp {u_group_gate(\d+)} [$driver getName] -> group]} {
      return $group
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_*lgcp* {set iterm [$driver findITerm CLK]}
      sg13g2_buf_* - sg13g2_inv_* {set iterm [$driver findITerm A]}
      default {return {}}
    }
  }
  return {}
}

# Check the scan chains: each scan_in reaches its scan_out through scan flops, and every scan flop is on one
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL"} {
    lappend scan_flops $inst
    incr stitched [expr {[$scan_input getNet] ne "NULL"}]
  }
}
if {$stitched == 0} {
  if {$chains_later} {
    puts "Scan chains: not yet stitched: NOT CHECKED ([llength $scan_flops] scan flops; chains accepted as coming later)"
  } else {
    violation "scan chains: not yet stitched: NOT CHECKED ([llength $scan_flops] scan flops)"
  }
} else {
  set on_chain [dict create]
  set chains 0
  set lengths {}
  set group_sizes [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    incr chains
    set length 0
    set step [chain_targets [$bterm getNet]]
    while {[lindex $step 0] eq "flop"} {
      set flop [lindex $step 1]
      if {[dict exists $on_chain [$flop getName]]} {
        violation "scan flop [$flop getName] is on chains [dict get $on_chain [$flop getName]] and $chain"
        break
      }
      dict set on_chain [$flop getName] $chain
      incr length
      set group [clock_group $flop]
      dict incr group_sizes $group
      if {$group ne $chain / 4} {
        violation "scan flop [$flop getName] of chain $chain is clocked by group '$group', not [expr {$chain / 4}]"
      }
      set last $flop
      set step [chain_targets [[$flop findITerm Q] getNet]]
    }
    if {$step ne [list port "scan_out\[$chain\]"]} {
      violation "scan chain $chain from scan_in\[$chain\] ends at '$step' after $length flops, not at scan_out\[$chain\]"
    }
    if {$length && [regexp -nocase {sync.*\[0\]} [$last getName]]} {
      violation "scan chain $chain ends on a synchronizer's first stage, [$last getName]"
    }
    if {$length > 700} {
      violation "scan chain $chain holds $length flops, over 700"
    }
    lappend lengths $length
    puts "Scan chain $chain: $length flops"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    violation "scan chains of $shortest to $longest flops are not balanced within one flop"
  }
  set sizes [dict values $group_sizes]
  if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
    violation "scan groups of [join [lsort -integer $sizes] {, }] flops are not equal"
  }
  puts "Scan groups: [join [lmap group [lsort [dict keys $group_sizes]] {format "%s %d" $group [dict get $group_sizes $group]}] {, }] flops"
  foreach flop $scan_flops {
    if {![dict exists $on_chain [$flop getName]]} {
      violation "scan flop [$flop getName] is on no chain"
    }
  }
  puts "Scan chains: $chains checked, [dict size $on_chain] of [llength $scan_flops] scan flops on them"
}

if {$::violations} {
  puts "Floorplan check: $::violations violations"
  exit 1
}
puts "Floorplan check: passed"
