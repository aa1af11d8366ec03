name,figure,value
fdb_cache,bench_hit_latency_cycles,7
fdb_cache,bench_hit_packets_per_kcycle,8000
fdb_cache,bench_miss_lookups_per_kcycle_all_shards,346
fdb_cache,bench_miss_mix_packets_per_kcycle,3556
fdb_cache,bench_shard_lookups_per_kcycle_one_bank,333
fdb_cache,bench_shard_lookups_per_kcycle_random,346
fdb_cache,cell_area_um2,12520.4
fdb_cache,core_area_um2,40391.6
fdb_cache,die_area_um2,42187.5
fdb_cache,excepted_endpoints,328
fdb_cache,exceptions,18
fdb_cache,hold_slack_ns,0.011391
fdb_cache,max_delays_ns,14.952
fdb_cache,period_ns,0.952
fdb_cache,power_mw,42.8396
fdb_cache,setup_slack_ns,0.001792
fdb_cache,synth_cells,62710
fdb_cache,timed_endpoints,74372
fdb_cache,wire_length_um,1.03713e+06
fdb_cache_revb,bench_hit_latency_cycles,7
fdb_cache_revb,bench_hit_packets_per_kcycle,8000
fdb_cache_revb,bench_miss_lookups_per_kcycle_all_shards,346
fdb_cache_revb,bench_miss_mix_packets_per_kcycle,3556
fdb_cache_revb,bench_shard_lookups_per_kcycle_one_bank,333
fdb_cache_revb,bench_shard_lookups_per_kcycle_random,346
fdb_cache_revb,cell_area_um2,12509.9
fdb_cache_revb,core_area_um2,40391.6
fdb_cache_revb,die_area_um2,42187.5
fdb_cache_revb,eco_added_moved_pct,0.844606
fdb_cache_revb,excepted_endpoints,328
fdb_cache_revb,exceptions,18
fdb_cache_revb,hold_slack_ns,0.011391
fdb_cache_revb,max_delays_ns,14.952
fdb_cache_revb,period_ns,0.952
fdb_cache_revb,power_mw,42.8131
fdb_cache_revb,setup_slack_ns,0.006162
fdb_cache_revb,synth_cells,62710
fdb_cache_revb,timed_endpoints,74372
fdb_cache_revb,wire_length_um,1.03691e+06
fdb_home,bench_hit_latency_cycles,7
fdb_home,bench_hit_packets_per_kcycle,8000
fdb_home,bench_miss_lookups_per_kcycle_all_shards,346
fdb_home,bench_miss_mix_packets_per_kcycle,3556
fdb_home,bench_shard_lookups_per_kcycle_one_bank,333
fdb_home,bench_shard_lookups_per_kcycle_random,346
fdb_home,cell_area_um2,17582.7
fdb_home,core_area_um2,109471
fdb_home,die_area_um2,114405
fdb_home,excepted_endpoints,704
fdb_home,exceptions,18
fdb_home,hold_slack_ns,0.006127
fdb_home,max_delays_ns,14.952
fdb_home,period_ns,0.952
fdb_home,power_mw,137.148
fdb_home,setup_slack_ns,0.00161
fdb_home,synth_cells,83907
fdb_home,timed_endpoints,105204
fdb_home,wire_length_um,1.43742e+06
fdb_top,bench_hit_latency_cycles,7
fdb_top,bench_hit_packets_per_kcycle,8000
fdb_top,bench_miss_lookups_per_kcycle_all_shards,346
fdb_top,bench_miss_mix_packets_per_kcycle,3556
fdb_top,bench_shard_lookups_per_kcycle_one_bank,333
fdb_top,bench_shard_lookups_per_kcycle_random,346
fdb_top,cell_area_um2,5362.41
fdb_top,core_area_um2,356579
fdb_top,die_area_um2,362596
fdb_top,excepted_endpoints,56
fdb_top,exceptions,10
fdb_top,hold_slack_ns,0.007916
fdb_top,max_delays_ns,14.952
fdb_top,period_ns,0.952
fdb_top,power_mw,315.64
fdb_top,setup_slack_ns,0.008757
fdb_top,synth_cells,19393
fdb_top,timed_endpoints,40228
fdb_top,wire_length_um,678051
fdb_top_revb,bench_hit_latency_cycles,7
fdb_top_revb,bench_hit_packets_per_kcycle,8000
fdb_top_revb,bench_miss_lookups_per_kcycle_all_shards,346
fdb_top_revb,bench_miss_mix_packets_per_kcycle,3556
fdb_top_revb,bench_shard_lookups_per_kcycle_one_bank,333
fdb_top_revb,bench_shard_lookups_per_kcycle_random,346
fdb_top_revb,cell_area_um2,5362.63
fdb_top_revb,core_area_um2,356579
fdb_top_revb,die_area_um2,362596
fdb_top_revb,eco_added_moved_pct,2.41648
fdb_top_revb,excepted_endpoints,56
fdb_top_revb,exceptions,10
fdb_top_revb,hold_slack_ns,0.007768
fdb_top_revb,max_delays_ns,14.952
fdb_top_revb,period_ns,0.952
fdb_top_revb,power_mw,315.535
fdb_top_revb,setup_slack_ns,0.006598
fdb_top_revb,synth_cells,19393
fdb_top_revb,timed_endpoints,40228
fdb_top_revb,wire_length_um,682100
