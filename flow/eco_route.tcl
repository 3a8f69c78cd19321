# Whitstable-OAM routed repair (ECO), detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_grt.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(OAM_SDC_FILE)
set_propagated_clock [all_clocks]

# Count the nets to route
# eco.tcl took out the wires of the nets that the repair changed inside the incremental global route, which
# gave new guides to those whose pins moved. Every other net keeps its wire and its guides.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "Nets to route: $unrouted of [llength [$block getNets]]"

# Route the changed nets around the kept wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
# A checkpoint after each routing pass, so that a stopped run can go on from the last one
orfs_write_db $::env(RESULTS_DIR)/5_eco_dr0.odb

# Repair antennas on the routed wires
# Sign-off runs check_antennas on the routed wires, so no margin is kept. Each repair reroutes only the
# nets that get a diode, so a rerouted net can break the rule again; repeat up to three times.
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "Antenna repair, round $round"
  repair_antennas -iterations 1
  detailed_route {*}$route_args
  orfs_write_db $::env(RESULTS_DIR)/5_eco_dr$round.odb
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# Put the filler back
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
