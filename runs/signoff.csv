name,figure,value
mpa_pool,bench_latency_cycles,12
mpa_pool,bench_lookups_per_cycle,4
mpa_pool,bench_workload_end_ns,3878
mpa_pool,bench_workload_start_ns,2979.6
mpa_pool,cell_area_um2,10547.1
mpa_pool,core_area_um2,252726
mpa_pool,die_area_um2,252726
mpa_pool,excepted_endpoints,272
mpa_pool,exceptions,14
mpa_pool,hold_slack_ns,0.011709
mpa_pool,latency_spread_cycles,0
mpa_pool,max_delays_ns,0.74
mpa_pool,period_ns,0.74
mpa_pool,power_mw,86.6443
mpa_pool,setup_slack_ns,0.017126
mpa_pool,synth_cells,44291
mpa_pool,timed_endpoints,62382
mpa_pool,wire_length_um,1.33444e+06
mpa_slice,bench_latency_cycles,12
mpa_slice,bench_lookups_per_cycle,4
mpa_slice,bench_workload_end_ns,3878
mpa_slice,bench_workload_start_ns,2979.6
mpa_slice,cell_area_um2,3498.86
mpa_slice,core_area_um2,23566.9
mpa_slice,die_area_um2,23566.9
mpa_slice,excepted_endpoints,0
mpa_slice,exceptions,2
mpa_slice,hold_slack_ns,0.014469
mpa_slice,period_ns,0.74
mpa_slice,power_mw,8.53065
mpa_slice,setup_slack_ns,0.014158
mpa_slice,synth_cells,17745
mpa_slice,timed_endpoints,18198
mpa_slice,wire_length_um,350109
