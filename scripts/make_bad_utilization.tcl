# Whitstable-OAM bad utilization for the check

# Grow the die and the core of a copy 10% east and north, and move the notch out to the new corner
proc enlarge {source target} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $source
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set grow_x [expr {[$die dx] / 10}]
  set grow_y [expr {[$die dy] / 10}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch [list [expr {[$box xMin] + $grow_x}] [expr {[$box yMin] + $grow_y}] \
        [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
      odb::dbBlockage_destroy $blockage
      odb::dbBlockage_create $block {*}$notch
    }
  }
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow_x}] [expr {[$core yMax] + $grow_y}]]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow_x}] [expr {[$die yMax] + $grow_y}]]
  odb::write_db $db $target
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  puts [format "Grew the die of %s by %.2f um east and %.2f um north" $target [expr {$grow_x / $dbu}] [expr {$grow_y / $dbu}]]
}

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
file mkdir $::env(CHECK_BAD)
foreach name [list 2_floorplan $stage] {
  enlarge $::env(CHECK_SOURCE)/$name.odb $::env(CHECK_BAD)/$name.odb
}
