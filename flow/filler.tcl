# Whitstable-OAM filler

# Fill the empty sites ahead of detailed routing
filler_placement $::env(FILL_CELLS)
check_placement
