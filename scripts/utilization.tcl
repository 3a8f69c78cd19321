# Whitstable-OAM utilization over the L

set results $::env(CHECK_RESULTS)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set settings_file $::env(CHECK_SETTINGS)
set ::violations 0

proc violation {message} {
  incr ::violations
  puts "VIOLATION: $message"
}

proc finish {} {
  if {$::violations} {
    puts "Utilization: $::violations violations"
    exit 1
  }
  puts "Utilization: passed"
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Return the utilization of a database over its L-shaped core, in percent, or nothing when it can't be read
# Cells are every standard cell but fill and decap; antenna diodes count, since they take sites.
proc l_utilization {path label} {
  set db [odb::dbDatabase_create]
  if {![file readable $path] || [catch {odb::read_db $db $path}] || [$db getChip] eq "NULL"} {
    violation "cannot read $path"
    return {}
  }
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign [rect [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set notch [find_notch $block]
  if {$notch eq {}} {
    violation "$label: no notch blockage in the die's northeast corner"
    return {}
  }
  set cells 0.0
  set macros 0.0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isFiller]} {
      incr fill
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set notch_in_core [expr {max(0, $core_x2 - max($core_x1, [lindex $notch 0]))
                           * max(0, $core_y2 - max($core_y1, [lindex $notch 1])) / $dbu / $dbu}]
  set l_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) / $dbu / $dbu - $notch_in_core}]
  set utilization [expr {100 * ($cells + $macros) / $l_area}]
  puts [format "%s: (cells %.3f + macros %.3f mm2) / L core %.3f mm2 = %.1f%%, %d fill cells left out" \
    $label [expr {$cells / 1e6}] [expr {$macros / 1e6}] [expr {$l_area / 1e6}] $utilization $fill]
  puts "  $path"
  return $utilization
}

# Read the target from the flow settings
set target {}
set file [open $settings_file]
foreach line [split [read $file] \n] {
  regexp {^\s*(?:export\s+)?OAM_UTILIZATION\s*[:?]?=\s*(\S+)} $line -> target
}
close $file
if {![string is double -strict $target]} {
  violation "$settings_file sets no OAM_UTILIZATION"
  finish
}
puts "Target: $target% over the L at the floorplan stage ($settings_file)"

# Hold the floorplan stage to the target
# The outline is sized from the cells as synthesized and scan-replaced, so this is the figure that the
# target applies to, with the floorplan check's 2 points either way.
set floorplan [l_utilization $results/2_floorplan.odb "Floorplan stage"]
if {$floorplan ne {} && abs($floorplan - $target) > 2} {
  violation [format "utilization %.1f%% at the floorplan stage is outside %s +/- 2 points" $floorplan $target]
}

# Keep the final figure in its band
# The clock tree, the hold buffers and the repairs add cells after the floorplan (about 6 points at the
# clock tree stage). The band runs from the floorplan band's floor to 10 points over the target, which
# catches lost cells, a grown core or a runaway repair.
set final [l_utilization $results/$stage.odb "Stage $stage"]
set low [expr {$target - 2}]
set high [expr {$target + 10}]
if {$final ne {}} {
  if {$final < $low || $final > $high} {
    violation [format "utilization %.1f%% at %s is outside %.0f%% to %.0f%%" $final $stage $low $high]
  }
  if {$floorplan ne {}} {
    puts [format "Growth since the floorplan: %+.1f points (band %.0f%% to %.0f%%)" [expr {$final - $floorplan}] $low $high]
  }
}

finish
