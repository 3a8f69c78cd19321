# Whitstable-OAM repair on fresh global routes

# Route every net again and repair against those routes before detailed routing
# The global-route stage repairs on routes that it updates net by net as it buffers and resizes, and those
# updates read short on the nets that the repair made. A fresh global route of run rel3's final
# global-route database, in a session of its own, read setup at -1.90 ns where the stage had ended at
# -0.43 ns, and extraction then read -1.61 ns (runs/routed-repair.rst). This hook runs in the
# detailed-route session, ahead of the router, so the routes that it repairs against are the ones that the
# router follows.
source $::env(OAM_FLOW_DIR)/global_route.tcl
set route_args "-congestion_iterations 30 -verbose"
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route {*}$route_args \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
puts "Fresh global route: setup [format %.3f [worst_slack -max]] ns,\
  hold [format %.3f [worst_slack -min]] ns"

# Repair slew, capacitance and fanout
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_design.rpt

# Repair setup and hold, with a setup margin for the detailed routes
# Detailed routing and extraction read setup about half a nanosecond worse than these global routes
# (run rel5: -0.148 ns here, -0.640 ns at sign-off), so the setup repair aims 0.3 ns above zero.
estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) 0.3
repair_timing_helper
unset ::env(SETUP_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_timing.rpt
estimate_parasitics -global_routing
puts "Repaired on fresh global route: setup [format %.3f [worst_slack -max]] ns,\
  hold [format %.3f [worst_slack -min]] ns"

# Bring the antennas of the changed nets back under the margin
source $::env(OAM_FLOW_DIR)/global_route_post.tcl
