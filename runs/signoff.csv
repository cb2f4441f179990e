name,figure,value
armyworm,bench_bist_cycles,5124
armyworm,bench_cycles_per_sum,5.334
armyworm,bench_fire_latency_cycles,4.99
armyworm,bench_power_from_ns,232053
armyworm,bench_power_to_ns,365481
armyworm,cell_area_um2,876876
armyworm,core_area_um2,4.74055e+06
armyworm,die_area_um2,8.43322e+06
armyworm,excepted_endpoints,35296
armyworm,exceptions,48
armyworm,hold_slack_ns,0.043679
armyworm,max_delays_ns,42
armyworm,multicycles,3
armyworm,period_ns,8.474
armyworm,power_mw,122.539
armyworm,setup_slack_ns,-3.15643
armyworm,synth_cells,40553
armyworm,timed_endpoints,70910
armyworm,wire_length_um,4.01007e+06
