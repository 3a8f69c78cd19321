# Whitstable-OAM routed repair (ECO)

# Repair the last setup, hold, slew and capacitance misses of the routed block on its extracted parasitics,
# and leave every wire that the repair does not touch where it is. The steps follow the routed-ECO round of
# the sign-off tool's closing notes: extract, remove the filler, open an incremental global route, repair,
# legalize only new and resized cells, take out the wires of the nets whose pins changed or moved, close the
# incremental route, and hand the rest to detailed routing (eco_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]

# Read the constraints again with the tree built
set ::clock_tree_built 1
source $::env(OAM_SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed parasitics
# The kit's extraction rules (the platform's copy) and the technology LEF's cut resistances, with the capacitance scaled by 1.12 at
# the slow corner and 0.88 at the fast one, as sign-off reads them. The flow's own view of the routed block
# then matches sign-off's, which the global-route estimate did not (run rel1b: -0.51 ns against -2.05 ns).
# The technology LEF gives each cut layer its resistance but has Via3's line commented out; Via3 takes the
# value of Via2 and Via4.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw $::env(RESULTS_DIR)/5_eco_in.spef
write_spef $raw
proc eco_read_spef {raw corner scale} {
  set path [file rootname $raw]_$corner.spef
  set in [open $raw]
  set out [open $path w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
    }
    puts $out $line
  }
  close $in
  close $out
  read_spef -corner $corner $path
}
eco_read_spef $raw slow 1.12
eco_read_spef $raw fast 0.88

puts "Before the repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_tns -min -digits 2
report_check_types -max_slew -max_capacitance -max_fanout

# Record every cell and every net's pins, to find what the repair changes
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
array unset signature
array unset cell
foreach inst [$block getInsts] {
  set cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set signature([$net getName]) [net_signature $net]
}

# Free the filler's sites for new and resized cells, and open an incremental global route
remove_fillers
source $::env(OAM_FLOW_DIR)/global_route.tcl
global_route -start_incremental

# Repair
# Slew and capacitance first, then setup, then hold with the margin that the flow keeps. The nets that the
# repair creates have no extracted parasitics (EST-0027), so each repair is held to what the routed design
# shows and the result is measured again after routing.
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new and resized cells only
# The unchanged cells are locked meanwhile, so that their routes stay valid.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell($name)] && [lindex $cell($name) 2] eq "PLACED"
      && [lrange $cell($name) 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![[$inst getMaster] isFiller]} {
    incr changed
  }
}
puts "Cells new or changed: $changed; locked: [llength $locked]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take out the wires of the nets whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[info exists signature($name)] && $signature($name) eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Nets to reroute: $rerouted"
global_route -end_incremental
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_grt.sdc
