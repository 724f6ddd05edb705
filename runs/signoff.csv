name,figure,value
hoist_tae,bench_candidate_cycles,6378
hoist_tae,bench_refine_cycles,15
hoist_tae,cell_area_um2,5953.64
hoist_tae,core_area_um2,167215
hoist_tae,die_area_um2,170844
hoist_tae,excepted_endpoints,20
hoist_tae,exceptions,8
hoist_tae,hold_slack_ns,0.007002
hoist_tae,max_delays_ns,1
hoist_tae,period_ns,1
hoist_tae,power_mw,324.372
hoist_tae,setup_slack_ns,0.018941
hoist_tae,synth_cells,22594
hoist_tae,timed_endpoints,35397
hoist_tae,wire_length_um,762599
tae_partition,bench_candidate_cycles,6378
tae_partition,bench_refine_cycles,15
tae_partition,cell_area_um2,5681.39
tae_partition,core_area_um2,15966.8
tae_partition,die_area_um2,16517.4
tae_partition,excepted_endpoints,0
tae_partition,exceptions,4
tae_partition,hold_slack_ns,0.016296
tae_partition,period_ns,1
tae_partition,power_mw,39.7788
tae_partition,setup_slack_ns,0.002458
tae_partition,synth_cells,37694
tae_partition,timed_endpoints,16258
tae_partition,wire_length_um,169968
