name,figure,value
armyworm,bench_bist_cycles,5124
armyworm,bench_cycles_per_sum,5.334
armyworm,bench_fire_latency_cycles,4.99
armyworm,bench_flood_overflows,1500
armyworm,bench_idcode_checks,4
armyworm,bench_law_checks,215
armyworm,bench_power_from_ns,232053
armyworm,bench_power_to_ns,365481
armyworm,bench_readback_meets,2581
armyworm,bench_stale_checks,50
armyworm,bench_sticky_checks,41
armyworm,bench_write_resets,64
armyworm,cell_area_um2,875936
armyworm,core_area_um2,4.74055e+06
armyworm,die_area_um2,8.43322e+06
armyworm,excepted_endpoints,35684
armyworm,exceptions,48
armyworm,hold_slack_ns,0.016855
armyworm,max_delays_ns,42
armyworm,multicycles,3
armyworm,period_ns,8.474
armyworm,power_mw,122.383
armyworm,setup_slack_ns,0.222369
armyworm,synth_cells,41531
armyworm,timed_endpoints,70997
armyworm,wire_length_um,3.62729e+06
