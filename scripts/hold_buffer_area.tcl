# Whitstable-OAM hold buffer area

set results $::env(CHECK_RESULTS)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set database $results/$stage.odb
set limit 8.0

# Read the database
set db [odb::dbDatabase_create]
if {![file readable $database] || [catch {odb::read_db $db $database} message]} {
  puts "VIOLATION: cannot read $database"
  puts "Hold buffer area: failed"
  exit 1
}
set block [[$db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "Database: $database"

# Sum the standard cells and, among them, the hold buffers
# repair_timing names each hold buffer hold<n> at the top of the flat netlist. Macros, fill, decap, antenna
# diodes, tap and end cells are left out of the standard-cell area; the clock tree and every repair are in.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_masters [dict create]
set other_delays 0
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr left_out macros
  } elseif {[$master isFiller]} {
    dict incr left_out "fill and decap"
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    dict incr left_out "antenna diodes"
  } elseif {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    dict incr left_out "tap and end cells"
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters [$master getName]
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
      incr other_delays
    }
  }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
puts [format "Standard cells: %d, %.0f um2 (left out: %s)" $cell_count $cell_area \
  [expr {[dict size $left_out] ? [join [lmap {kind count} $left_out {format "%d %s" $count $kind}] ", "] : "none"}]]
set kinds [join [lmap {name count} $hold_masters {format "%d %s" $count $name}] ", "]
puts "Hold buffers: $hold_count[expr {$hold_count ? " ($kinds)" : ""}]"
puts "Delay cells not named as hold buffers: $other_delays"

# Compare with the limit
if {$cell_area == 0} {
  puts "VIOLATION: $database holds no standard cell"
  puts "Hold buffer area: failed"
  exit 1
}
set share [expr {100 * $hold_area / $cell_area}]
puts [format "Hold buffer area: %.0f um2 of %.0f um2 = %.2f%% (limit %.0f%%)" $hold_area $cell_area $share $limit]
if {$share > $limit} {
  puts [format "VIOLATION: hold buffers take %.2f%% of the standard-cell area, over %.0f%%" $share $limit]
  puts "Hold buffer area: failed"
  exit 1
}
puts "Hold buffer area: passed"
