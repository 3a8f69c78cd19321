# Whitstable-OAM bad shift clock for the spread check

source [file join [file dirname [info script]] .. flow plan.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
read_db $::env(CHECK_SOURCE)/$stage.odb
set block [ord::get_db_block]

# Find four flops of shift group 1 on one clock net
set flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL" || [plan::clock_group $inst] ne "1"} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set flops {}
  foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] >= 4} {
    set flops [lrange $flops 0 3]
    break
  }
}
if {[llength $flops] < 4} {
  error "no clock net of shift group 1 feeds four flops in $stage.odb"
}
set first [lindex $flops 0]

# Feed them through a chain of four delay cells, placed on the first flop
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$first getLocation] x y
set input $leaf
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block $master bad_clock_delay$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block bad_clock_delay${index}_out]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  set input $output
}
foreach flop $flops {
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $input
  puts "Delayed the clock of [$flop getName] through four sg13g2_dlygate4sd3_1"
}

file mkdir $::env(CHECK_BAD)
write_db $::env(CHECK_BAD)/$stage.odb
