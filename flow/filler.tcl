# Whitstable-OAM filler

# Fill the empty sites ahead of detailed routing
filler_placement $::env(FILL_CELLS)
check_placement

# Connect the supplies of the cells added here
global_connect
