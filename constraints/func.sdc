# Functional mode

set constraints [file dirname [info script]]
source [file join $constraints core_clock.sdc]
source [file join $constraints test_clock.sdc]

# Select core_clk at the root mux and open every group gate
set_case_analysis 0 [get_ports scan_mode]

# Cut the root mux's test_clk arc as well. Case analysis already deselects it, but check_setup
# still counts test_clk on every register behind the mux until the arc is disabled.
set_disable_timing -from A1 -to X [get_cells u_clock_control.u_root_mux.u_cell]

# Hold the scan flops and lane clock gates in their functional setting
set_case_analysis 0 [get_ports scan_en]

# mbist_en stays free and is timed as data on the south edge's budget (core_ports.sdc). It has no
# synchronizer, and the memory BIST procedure counts cycles from both of its edges.

source [file join $constraints environment.sdc]
source [file join $constraints core_ports.sdc]
source [file join $constraints resets.sdc]
