name,figure,value
oam,bench_lane_beats_per_cycle,1
oam,bench_latency_cycles,12
oam,bench_latency_spread_cycles,0
oam,cell_area_um2,1.33097e+06
oam,core_area_um2,5.25487e+06
oam,die_area_um2,5.35596e+06
oam,excepted_endpoints,131100
oam,exceptions,20
oam,hold_slack_ns,-0.522751
oam,max_delays_ns,58.695
oam,period_ns,8.695
oam,power_mw,165.767
oam,setup_slack_ns,-6.87491
oam,synth_cells,46684
oam,timed_endpoints,135053
oam,wire_length_um,7.35986e+06
