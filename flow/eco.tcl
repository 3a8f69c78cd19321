# Whitstable-OAM routed repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]

# Repair the power grid's via stacks
source $::env(OAM_FLOW_DIR)/grid_repair.tcl

# Read the constraints again with the tree built
set ::clock_tree_built 1
source $::env(OAM_SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_in.spef
read_spef $::env(RESULTS_DIR)/5_eco_in.spef
report_wns -max
report_tns -max
report_wns -min
report_check_types -max_slew -max_capacitance -max_fanout

# Record every net's pins and cells, to find the nets that the repair touches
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

# Free the filler's sites for new and resized cells
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(OAM_FLOW_DIR)/global_route.tcl
global_route -start_incremental

# Split the clock buffers that drive more than eight sinks
# The tree builder left nine buffers of the lane stage-gate trees at sixteen sinks (run lanes3), over the
# kit's fanout limit. Each gets a twin on its own input net, which takes the eight sinks nearest to their
# common centre, so the sinks keep their depth in the tree.
set twins 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= 8} {
    continue
  }
  set ranked {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend ranked [list $x $y $sink]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set moved [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach entry $moved {
    lassign $entry x y sink
    $sink disconnect
    $sink connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  incr twins
}
puts "Clock buffers split: $twins"

# Repair slew, capacitance and timing on the extracted parasitics
# The resizer has no parasitics for the nets that it creates once the SPEF is read (EST-0027), so it sizes
# their drivers as if the wires were free. Run lanes3eco came out worse for it (runs/routed-repair.rst).
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Legalize the new and resized cells only
# The unchanged cells are locked meanwhile, so that their routes stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell($name)] && [lindex $cell($name) 2] eq "PLACED"
      && [lrange $cell($name) 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Cells locked: [llength $locked] of [llength [$block getInsts]]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets whose pins changed or moved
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
