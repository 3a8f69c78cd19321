# Scan shift mode

set constraints [file dirname [info script]]
source [file join $constraints test_clock.sdc]
source [file join $constraints shift_clocks.sdc]

# Declare core_clk as well, so that its port is constrained. The root mux stops it.
source [file join $constraints core_clock.sdc]

# Select test_clk at the root mux and let the phase counter open the group gates
set_case_analysis 1 [get_ports scan_mode]

# Cut the root mux's core_clk arc as well. Case analysis already deselects it, but check_setup
# still counts core_clk on every register behind the mux until the arc is disabled.
set_disable_timing -from A0 -to X [get_cells u_clock_control.u_root_mux.u_cell]

# Shift the chains and hold the lane clock gates open
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints environment.sdc]
source [file join $constraints scan_ports.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints test_resets.sdc]
