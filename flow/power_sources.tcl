# Whitstable-OAM power feed points

source $::env(OAM_FLOW_DIR)/plan.tcl

# Repair the via stacks where the rails meet the Metal5 straps
source $::env(OAM_FLOW_DIR)/grid_repair.tcl

# Pick five feed points a rail on its TopMetal1 straps, spread across the long arm
# Sign-off feeds the grid at these points only, so they stand for the package's connections.
lassign [plan::core] core_x1 core_y1 core_x2 core_y2
lassign [plan::notch] notch_x1 notch_y1
set feed_y [expr {($core_y1 + $notch_y1) / 2}]
set lines {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
          && [plan::microns [$box yMin]] <= $feed_y && [plan::microns [$box yMax]] >= $feed_y} {
        lappend straps [plan::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  for {set point 0} {$point < 5} {incr point} {
    set target [expr {$core_x1 + ($point + 0.5) * ($core_x2 - $core_x1) / 5}]
    set nearest [lindex [lsort -real -command [list apply {{target a b} {
      expr {abs($a - $target) < abs($b - $target) ? -1 : 1}
    }} $target] $straps] 0]
    lappend lines [format "%s TopMetal1 %.3f %.3f" $net $nearest $feed_y]
  }
}

# Write them for sign-off
foreach path [list $::env(RESULTS_DIR)/power_sources.txt $::env(WORK_HOME)/power_sources.txt] {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}
puts "Power sources:\n[join $lines \n]"
