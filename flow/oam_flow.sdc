# Whitstable-OAM flow constraints

set constraints $::env(OAM_ROOT)/constraints

# Clocks, environment, port budgets and resets, as in every mode
source $constraints/core_clock.sdc
source $constraints/test_clock.sdc
source $constraints/environment.sdc
source $constraints/core_ports.sdc
source $constraints/resets.sdc

# Keep core_clk and test_clk apart
# With scan_mode free both pass the root mux, so every register sees both clocks, but only one of them
# runs the core at a time.
set_clock_groups -asynchronous -group core_clk -group test_clk

# Leave scan_mode untimed in the flow. It is a static mode pin, held by case analysis in every sign-off
# mode, and is left free here only so that both clocks pass the root mux for the tree and hold repair.
# Timed as data it would drive the reset bypass muxes into every flop's recovery check.
set_false_path -from [get_ports scan_mode]

# scan_en stays timed on its south-edge budget and free of case analysis, so that repair buffers the
# enable tree and sees the shift paths into the scan inputs.
# Bound it by one shift period rather than the south edge's 4.35 ns. The test procedure changes scan_en
# only while test_clk is stopped for at least 40 ns, and every sign-off mode holds it by case analysis,
# so a 4.35 ns budget here would only make the resizer spend itself on a static tree.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en]

# Hold the SRAM inputs 0.25 ns beyond the clock's hold uncertainty in the flow
# Run rel6 ended its repair on global routes with hold met (+0.048 ns), and sign-off on the extracted routes
# read -0.185 ns at the fast corner, its worst endpoints the memories' data inputs (transmit bank 3's
# res_count into its macro's B_DIN). The memory clock pins are leaves of their own clusters, so their
# routed latency departs most from the estimate. The uncertainty on their clock pins is for hold only and
# only in the flow: sign-off keeps the modes' own.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name =~ *_CLK"]
if {[llength $sram_clock_pins] == 0} {
  error "no SRAM clock pins found for the hold uncertainty"
}
set_clock_uncertainty -hold 0.30 $sram_clock_pins
puts "Flow constraints: hold uncertainty 0.30 ns on [llength $sram_clock_pins] SRAM clock pins"
