name,figure,value
oam,bench_lane_beats_per_cycle,1
oam,bench_latency_cycles,12
oam,bench_latency_spread_cycles,0
oam,cell_area_um2,1.36966e+06
oam,core_area_um2,5.25487e+06
oam,die_area_um2,5.35596e+06
oam,excepted_endpoints,137194
oam,exceptions,15
oam,hold_slack_ns,0.030447
oam,max_delays_ns,58.695
oam,period_ns,8.695
oam,power_mw,167.321
oam,setup_slack_ns,-0.053234
oam,synth_cells,47444
oam,timed_endpoints,141046
oam,wire_length_um,7.2592e+06
