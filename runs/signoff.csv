name,figure,value
fdb_cache,bench_hit_latency_cycles,7
fdb_cache,bench_hit_packets_per_kcycle,8000
fdb_cache,bench_miss_lookups_per_kcycle_all_shards,346
fdb_cache,bench_miss_mix_packets_per_kcycle,3668
fdb_cache,bench_shard_lookups_per_kcycle_one_bank,340
fdb_cache,bench_shard_lookups_per_kcycle_random,320
fdb_cache,cell_area_um2,13415
fdb_cache,core_area_um2,41784.4
fdb_cache,die_area_um2,43605
fdb_cache,excepted_endpoints,328
fdb_cache,exceptions,18
fdb_cache,hold_slack_ns,0.008351
fdb_cache,max_delays_ns,14.952
fdb_cache,period_ns,0.952
fdb_cache,power_mw,44.8068
fdb_cache,setup_slack_ns,0.008008
fdb_cache,synth_cells,67115
fdb_cache,timed_endpoints,79378
fdb_cache,wire_length_um,1.06781e+06
fdb_cache_revb,bench_hit_latency_cycles,7
fdb_cache_revb,bench_hit_packets_per_kcycle,8000
fdb_cache_revb,bench_miss_lookups_per_kcycle_all_shards,346
fdb_cache_revb,bench_miss_mix_packets_per_kcycle,3668
fdb_cache_revb,bench_shard_lookups_per_kcycle_one_bank,340
fdb_cache_revb,bench_shard_lookups_per_kcycle_random,320
fdb_cache_revb,cell_area_um2,13401.9
fdb_cache_revb,core_area_um2,41784.4
fdb_cache_revb,die_area_um2,43605
fdb_cache_revb,eco_added_moved_pct,0.643284
fdb_cache_revb,excepted_endpoints,328
fdb_cache_revb,exceptions,18
fdb_cache_revb,hold_slack_ns,0.008351
fdb_cache_revb,max_delays_ns,14.952
fdb_cache_revb,period_ns,0.952
fdb_cache_revb,power_mw,44.7757
fdb_cache_revb,setup_slack_ns,0.000637
fdb_cache_revb,synth_cells,67115
fdb_cache_revb,timed_endpoints,79378
fdb_cache_revb,wire_length_um,1.06737e+06
fdb_home,bench_hit_latency_cycles,7
fdb_home,bench_hit_packets_per_kcycle,8000
fdb_home,bench_miss_lookups_per_kcycle_all_shards,346
fdb_home,bench_miss_mix_packets_per_kcycle,3668
fdb_home,bench_shard_lookups_per_kcycle_one_bank,340
fdb_home,bench_shard_lookups_per_kcycle_random,320
fdb_home,cell_area_um2,18940.9
fdb_home,core_area_um2,111977
fdb_home,die_area_um2,116923
fdb_home,excepted_endpoints,704
fdb_home,exceptions,18
fdb_home,hold_slack_ns,0.007073
fdb_home,max_delays_ns,14.952
fdb_home,period_ns,0.952
fdb_home,power_mw,137.685
fdb_home,setup_slack_ns,0.009831
fdb_home,synth_cells,89320
fdb_home,timed_endpoints,117528
fdb_home,wire_length_um,1.46482e+06
fdb_top,bench_hit_latency_cycles,7
fdb_top,bench_hit_packets_per_kcycle,8000
fdb_top,bench_miss_lookups_per_kcycle_all_shards,346
fdb_top,bench_miss_mix_packets_per_kcycle,3668
fdb_top,bench_shard_lookups_per_kcycle_one_bank,340
fdb_top,bench_shard_lookups_per_kcycle_random,320
fdb_top,cell_area_um2,5366.24
fdb_top,core_area_um2,365049
fdb_top,die_area_um2,371102
fdb_top,excepted_endpoints,56
fdb_top,exceptions,10
fdb_top,hold_slack_ns,0.00585
fdb_top,max_delays_ns,14.952
fdb_top,period_ns,0.952
fdb_top,power_mw,323.927
fdb_top,setup_slack_ns,0.021219
fdb_top,synth_cells,19269
fdb_top,timed_endpoints,40228
fdb_top,wire_length_um,657153
fdb_top_revb,bench_hit_latency_cycles,7
fdb_top_revb,bench_hit_packets_per_kcycle,8000
fdb_top_revb,bench_miss_lookups_per_kcycle_all_shards,346
fdb_top_revb,bench_miss_mix_packets_per_kcycle,3668
fdb_top_revb,bench_shard_lookups_per_kcycle_one_bank,340
fdb_top_revb,bench_shard_lookups_per_kcycle_random,320
fdb_top_revb,cell_area_um2,5367.12
fdb_top_revb,core_area_um2,365049
fdb_top_revb,die_area_um2,371102
fdb_top_revb,eco_added_moved_pct,2.91971
fdb_top_revb,excepted_endpoints,56
fdb_top_revb,exceptions,10
fdb_top_revb,hold_slack_ns,0.003365
fdb_top_revb,max_delays_ns,14.952
fdb_top_revb,period_ns,0.952
fdb_top_revb,power_mw,323.811
fdb_top_revb,setup_slack_ns,0.020352
fdb_top_revb,synth_cells,19269
fdb_top_revb,timed_endpoints,40228
fdb_top_revb,wire_length_um,660228
