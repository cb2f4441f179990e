name,figure,value
armyworm,bench_bist_cycles,5124
armyworm,bench_cycles_per_sum,5.334
armyworm,bench_fire_latency_cycles,4.99
armyworm,bench_power_from_ns,232053
armyworm,bench_power_to_ns,365481
armyworm,cell_area_um2,854020
armyworm,core_area_um2,4.74055e+06
armyworm,die_area_um2,8.43322e+06
armyworm,excepted_endpoints,35258
armyworm,exceptions,48
armyworm,hold_slack_ns,0.049566
armyworm,max_delays_ns,42
armyworm,multicycles,3
armyworm,period_ns,8.474
armyworm,power_mw,115.08
armyworm,setup_slack_ns,0.212486
armyworm,synth_cells,40553
armyworm,timed_endpoints,70902
armyworm,wire_length_um,3.48553e+06
