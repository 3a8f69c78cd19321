# Whitstable-OAM bad hold buffer area for the check

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_SOURCE)/$stage.odb
set block [[$db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the standard cells and the hold buffers, and find the last hold buffer's number
set cell_area 0.0
set hold_area 0.0
set last 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
      || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
    set hold_area [expr {$hold_area + $area}]
    set last [expr {max($last, $number)}]
  }
}

# Add unconnected delay cells named as hold buffers until they take 10% of the cell area
set master [$db findMaster sg13g2_dlygate4sd3_1]
set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil((0.10 * $cell_area - $hold_area) / (0.90 * $area)))}]
for {set index 1} {$index <= $count} {incr index} {
  odb::dbInst_create $block $master hold[expr {$last + $index}]
}
puts [format "Added %d sg13g2_dlygate4sd3_1 named hold%d to hold%d" $count [expr {$last + 1}] [expr {$last + $count}]]

file mkdir $::env(CHECK_BAD)
odb::write_db $db $::env(CHECK_BAD)/$stage.odb
