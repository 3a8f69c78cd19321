# Placed timing repair

# Repair setup on the legal placement, so that placed timing is judged after sizing as well as buffering
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 200

# Legalize what the repair moved or added
detailed_placement
check_placement -verbose

# Connect the supplies of the cells added here
global_connect
