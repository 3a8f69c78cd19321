# Whitstable-OAM timing repair after the clock tree

# Balance the stage gates against their groups
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(OAM_FLOW_DIR)/plan.tcl
source $::env(OAM_FLOW_DIR)/clock_balance.tcl

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival, which at_mean_arrival takes from the tree only once
# ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(OAM_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup and hold on placement parasitics
estimate_parasitics -placement
repair_timing_helper

# Legalize what the repair moved or added, and connect its supplies
detailed_placement
check_placement -verbose
global_connect
report_wns -max
report_tns -max
report_wns -min
