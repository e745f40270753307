name,figure,value
cache_bank,bench_cycles_per_element,4
cache_bank,bench_hit_latency_cycles,11
cache_bank,bench_steady_end_ns,3821.2
cache_bank,bench_steady_start_ns,1426.2
cache_bank,bench_uniform_cycles_per_element,4.485
cache_bank,cell_area_um2,3220.69
cache_bank,core_area_um2,10899.5
cache_bank,die_area_um2,11046.4
cache_bank,excepted_endpoints,0
cache_bank,exceptions,2
cache_bank,hold_slack_ns,0.001396
cache_bank,period_ns,1.25
cache_bank,power_mw,26.8474
cache_bank,setup_slack_ns,0.066429
cache_bank,synth_cells,18774
cache_bank,timed_endpoints,17926
cache_bank,wire_length_um,128985
gather_cache,bench_cycles_per_element,4
gather_cache,bench_hit_latency_cycles,11
gather_cache,bench_steady_end_ns,3821.2
gather_cache,bench_steady_start_ns,1426.2
gather_cache,bench_uniform_cycles_per_element,4.485
gather_cache,cell_area_um2,4869.28
gather_cache,core_area_um2,99661.9
gather_cache,die_area_um2,158304
gather_cache,excepted_endpoints,1780
gather_cache,exceptions,16
gather_cache,hold_slack_ns,0.007319
gather_cache,max_delays_ns,13.75
gather_cache,period_ns,1.25
gather_cache,power_mw,226.407
gather_cache,setup_slack_ns,0.051291
gather_cache,synth_cells,17619
gather_cache,timed_endpoints,33668
gather_cache,wire_length_um,990536
gather_cache_eco,bench_cycles_per_element,4
gather_cache_eco,bench_hit_latency_cycles,11
gather_cache_eco,bench_steady_end_ns,3821.2
gather_cache_eco,bench_steady_start_ns,1426.2
gather_cache_eco,bench_throttled_cycles_per_element,16
gather_cache_eco,bench_uniform_cycles_per_element,4.485
gather_cache_eco,cell_area_um2,4887.92
gather_cache_eco,core_area_um2,99661.9
gather_cache_eco,die_area_um2,158304
gather_cache_eco,excepted_endpoints,1816
gather_cache_eco,exceptions,16
gather_cache_eco,hold_slack_ns,0.006789
gather_cache_eco,max_delays_ns,13.75
gather_cache_eco,period_ns,1.25
gather_cache_eco,power_mw,225.956
gather_cache_eco,setup_slack_ns,0.053857
gather_cache_eco,synth_cells,17707
gather_cache_eco,timed_endpoints,33738
gather_cache_eco,wire_length_um,994371
