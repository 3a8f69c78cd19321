# Core reset in the scan modes

# Bound core_rst_n to one shift period
# In the scan modes scan_mode bypasses the core reset synchronizers, and the test procedure changes
# core_rst_n only while test_clk is stopped for a shift period, as it does scan_en. The release therefore
# has the 40 ns shift period to reach every reset pin, not the one core_clk period of the functional modes.
# This bound replaces the one of resets.sdc, whose hold cut stands.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
