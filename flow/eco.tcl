# Whitstable-OAM routed repair (ECO)

# Repair the last setup, hold, slew and capacitance misses of the routed block on its extracted parasitics,
# and leave every wire that the repair does not touch where it is. The steps follow the routed-ECO round of
# the sign-off tool's closing notes: read the extraction, remove the filler, open an incremental global
# route, repair, legalize only new and resized cells, take out the wires of the nets whose pins changed or
# moved, close the incremental route, and hand the rest to detailed routing (eco_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]

# Read the constraints again with the tree built
set ::clock_tree_built 1
source $::env(OAM_SDC_FILE)
set_propagated_clock [all_clocks]

# Drop the flow's extra hold uncertainty on the SRAM clock pins
# It stands in for the gap between the global-route estimate and the extraction, which this view closes.
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name =~ *_CLK"]

# Read the routed parasitics
# eco_extract.tcl extracted the block with the kit's rules and the technology LEF's cut resistances. The
# capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off reads it, so the
# flow's view of the routed block matches sign-off's, which the global-route estimate did not (run rel1b:
# -0.51 ns against -2.05 ns).
set raw $::env(RESULTS_DIR)/5_eco_in.spef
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

# Estimate the nets that the repair makes or changes as the extraction would
# The resizer prices each such net from its Steiner tree and the fitted wire values, which are nominal.
# Scale them as the extraction is scaled, so that a new net and its extracted neighbours read alike.
set fitted [read [open $::env(LAYER_PARASITICS_FILE)]]
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach kind {signal clock} {
    regexp "set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $fitted -> ohms farads
    set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
}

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
# Use the Steiner estimate for the nets that the repair makes or changes, and the extraction for all others.
# The resizer's routed source (detailed_routing, which repair_timing picks on a routed block) builds each
# net's tree from the global routes that it loads from the guides, and on rel5's database those do not
# reach every pin of some nets: repair_design stopped with RSZ-0074 (net12624, route to 2 of 3 pins). With no source at all, the new nets would have no wire (EST-0027),
# which sized run rel3eco's buffers for pin loads alone.
est::set_parasitics_src placement
set sizing_only [expr {[info exists ::env(OAM_ECO_SIZING)] && $::env(OAM_ECO_SIZING)}]
set clock_only [expr {[info exists ::env(OAM_ECO_CLOCK)] && $::env(OAM_ECO_CLOCK)}]
if {!$sizing_only && !$clock_only} {
  repair_design -verbose
  puts "After repair_design:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Repair setup, then hold with the margin that the flow keeps
# repair_timing switches to the routed source while every net still has its wire. Once repair_design has
# added a net, the block reads as unrouted and the Steiner estimate stays; otherwise keep to sizing, which
# builds no tree. Buffers are never removed here, since that merges two routed nets into one.
# The second pass (OAM_ECO_SIZING) runs on the first pass's routed and extracted result and only resizes:
# the first pass's buffers were sized on Steiner estimates (run rel5eco: fanout16398, a buf_1, drove
# 553 fF and led setup at -1.354 ns).
set setup_args {-setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose}
if {$sizing_only || [design_is_routed]} {
  lappend setup_args -skip_buffering -skip_gate_cloning
}

# Balance the clock tree again on the extraction instead (OAM_ECO_CLOCK)
# The tree stage balances on placement estimates, and routing moved whole stage gates' flops by up to
# 0.23 ns against the rest of their group on rel7. This pass repairs nothing else, since the balancing
# leaves the parasitics estimate in a state that the resizer refuses (EST-0104).
if {$clock_only} {
  source $::env(OAM_FLOW_DIR)/plan.tcl
  source $::env(OAM_FLOW_DIR)/eco_clock_balance.tcl
} else {
  puts "Setup repair: [join $setup_args]"
  repair_timing {*}$setup_args
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
puts "After the repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_tns -min -digits 2
report_check_types -max_slew -max_capacitance -max_fanout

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

# Take out the wires that the detailed router would misread
# The router reads a point with an extension (POINT_EXT) against the point two before it in its path, so
# where a path turns just ahead of such a point it sees a diagonal and stops with DRT-1010. The router
# writes no such paths, but extract_parasitics reorders every wire into them: run in this session, it
# left 3,554 such nets on rel5's database, and the first ECO route stopped 20% into its first pass on 13 of
# them at SRAM pins and die-edge ports. The extraction now runs apart (eco_extract.tcl) and this check
# should find none. The decoder's opcodes 0 to 3 start a path, 4 and 5 are a point and a point with an
# extension, and 12 ends the wire.
proc misread_by_router {wire decoder} {
  $decoder begin $wire
  set run {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 3} {
      set run {}
    } elseif {$opcode == 4 || $opcode == 5} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$opcode == 5 && [llength $run] >= 2} {
        lassign [lindex $run end-1] x y
        if {$x != [lindex $point 0] && $y != [lindex $point 1]} {
          return 1
        }
      }
      lappend run $point
    }
  }
  return 0
}
set decoder [odb::dbWireDecoder]
set misread 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [misread_by_router $wire $decoder]} {
    odb::dbWire_destroy $wire
    incr misread
  }
}
puts "Nets that the router would misread: $misread"
global_route -end_incremental
global_connect

# Count the nets that detailed routing must route
# The global router also takes out the wire of every net that a callback marked, such as the nets of a
# resized cell.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "Nets without a wire: $unrouted"
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_grt.sdc
