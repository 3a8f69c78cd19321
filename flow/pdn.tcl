# Whitstable-OAM power grid

# Connect the supplies
# Both SRAM supplies, VDD! and VDDARRAY!, take the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps for the static drop
# At 250 mW the core draws 0.21 A a rail, 42 mA at each of its five feed points, against 19 mV (1.6% of 1.2 V).
# TopMetal1 (0.021 ohm/sq), 5 um every 50 um a net, spreads north-south at 0.21 ohm/sq; Metal5 (0.103 ohm/sq),
# 5 um every 52.92 um a net, spreads east-west at 1.09 ohm/sq. A feed point then sees about 0.48 ohm/sq, and
# over the 520 um radius it serves the drop is I R / 2 pi x ln(520 / 10), about 12 mV. Power takes 19% of Metal5
# and 20% of TopMetal1.
# The TopMetal1 straps come every 50 um rather than 10 um every 100 um, so that every Metal1 rail meets each net
# within 50 um. With the wider pitch the rails in the channel beside the notch hung from one via stack each, 93 um
# from their far end, and the placed shift-peak estimate read 30 mV on VSS there against 24 mV.
set spread_width 5.0
set spread_pitch 52.92
set top_width 5.0
set top_pitch 50.0

# Build the core grid: Metal1 rails and TopMetal1 straps north-south
# Four cuts a stack are plenty for a rail's current and leave Metal2 to Metal4 mostly free under the straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset [expr {$top_pitch / 4}] -spacing [expr {$top_pitch / 2 - $top_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Build the Metal5 straps east-west in a grid of their own
# With them in the core grid, pdngen finds the rails between them unconnected and stops (PDN-0179). Each
# strap is centred on a rail of its own net, seven rail pairs apart (52.92 um), so that it clears the other
# net's rails by about 1 um. At a 50 um pitch straps covered rails of the other net, whose via stacks then
# shorted or crowded them (run lanes3, runs/routed-repair.rst).
define_pdn_grid -name spread -voltage_domains CORE
add_pdn_stripe -grid spread -layer Metal5 -width $spread_width -pitch $spread_pitch \
  -offset [expr {4 * 3.78}] -spacing [expr {$spread_pitch / 2 - $spread_width}]
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

# Build the SRAM grids: Metal5 straps across the upright Metal4 supply pins
# At half the core pitch at least one strap a net crosses the short VDD! pins along the macro's pin edge.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $spread_width -pitch [expr {$spread_pitch / 2}] \
  -offset [expr {$spread_pitch / 8}] -spacing [expr {$spread_pitch / 4 - $spread_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
