# Whitstable-OAM antenna repair after global routing

# Repair the antennas again with a margin
# The stage's own repair stops at the limit, and nets left near it can end over it once detailed routing
# has laid their wires: run rel1b (clock nets on Metal3 to Metal5) signed off with three nets over the ratio
# on Metal3 (223 to 327 against 200) after five rounds of the router's own repair. Here every net is brought
# to 80% of the limit on its global routes.
repair_antennas -ratio_margin 20 -iterations 3
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
