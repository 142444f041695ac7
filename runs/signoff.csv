name,figure,value
cache_slice,bench_beats_per_kcycle,10000
cache_slice,bench_cycles,5685
cache_slice,bench_hit_latency_cycles,12
cache_slice,bench_init_cycles,260
cache_slice,bench_window_end_ns,5082
cache_slice,bench_window_start_ns,2226
cache_slice,cell_area_um2,7284.96
cache_slice,core_area_um2,49070.8
cache_slice,die_area_um2,56556.2
cache_slice,excepted_endpoints,136
cache_slice,exceptions,7
cache_slice,hold_slack_ns,0.012487
cache_slice,max_delays_ns,2.756
cache_slice,period_ns,0.952
cache_slice,power_mw,200.794
cache_slice,setup_slack_ns,0.015501
cache_slice,synth_cells,26574
cache_slice,timed_endpoints,54156
cache_slice,wire_length_um,874872
cache_slice_eco1,bench_beats_per_kcycle,10000
cache_slice_eco1,bench_cycles,5685
cache_slice_eco1,bench_hit_latency_cycles,12
cache_slice_eco1,bench_init_cycles,260
cache_slice_eco1,bench_window_end_ns,5082
cache_slice_eco1,bench_window_start_ns,2226
cache_slice_eco1,cell_area_um2,7298.4
cache_slice_eco1,core_area_um2,49070.8
cache_slice_eco1,die_area_um2,56556.2
cache_slice_eco1,eco_cells,120
cache_slice_eco1,excepted_endpoints,8
cache_slice_eco1,exceptions,6
cache_slice_eco1,hold_slack_ns,0.012487
cache_slice_eco1,max_delays_ns,1.904
cache_slice_eco1,period_ns,0.952
cache_slice_eco1,power_mw,200.8
cache_slice_eco1,setup_slack_ns,0.014165
cache_slice_eco1,synth_cells,26629
cache_slice_eco1,timed_endpoints,54156
cache_slice_eco1,wire_length_um,877597
stash_cache,bench_beats_per_kcycle,10000
stash_cache,bench_cycles,5668
stash_cache,bench_hit_latency_cycles,11
stash_cache,bench_init_cycles,260
stash_cache,bench_window_end_ns,5072
stash_cache,bench_window_start_ns,2216
stash_cache,cell_area_um2,43197.1
stash_cache,core_area_um2,726042
stash_cache,die_area_um2,731211
stash_cache,excepted_endpoints,364
stash_cache,exceptions,14
stash_cache,max_delays_ns,2.856
stash_cache,timed_endpoints,133884
stash_cache,wire_length_um,9.46301e+06
