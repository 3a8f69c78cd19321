# Whitstable-OAM bad floorplan for the check

# Turn the first macro R90 in a copy of the placed design
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_SOURCE)/3_place.odb
foreach inst [[[$db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "Turned [$inst getName] to R90"
    break
  }
}
# Move one scan flop of group 0 onto group 3's clock
set block [[$db getChip] getBlock]
set group3 [[[$block findInst u_clock_control.u_group_gate3.u_cell] findITerm GCLK] getNet]
foreach iterm [[[[$block findInst u_clock_control.u_group_gate0.u_cell] findITerm GCLK] getNet] getITerms] {
  if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
    $iterm disconnect
    $iterm connect $group3
    puts "Moved [[$iterm getInst] getName] to group 3"
    break
  }
}

odb::write_db $db $::env(CHECK_BAD)/3_place.odb
