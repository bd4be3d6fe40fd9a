name,figure,value
kitale_ice,bench_snapshot_interval_cycles,21
kitale_ice,bench_snapshot_rate_msps,50.6
kitale_ice,bench_steady_end_ns,34548.8
kitale_ice,bench_steady_start_ns,1943.2
kitale_ice,bench_switch_cost_cycles,21
kitale_ice,cell_area_um2,1825.53
kitale_ice,core_area_um2,191840
kitale_ice,die_area_um2,195724
kitale_ice,excepted_endpoints,167
kitale_ice,exceptions,11
kitale_ice,hold_slack_ns,0.007095
kitale_ice,max_delays_ns,0.941
kitale_ice,multicycles,3
kitale_ice,period_ns,0.941
kitale_ice,power_mw,283.284
kitale_ice,setup_slack_ns,0.006609
kitale_ice,synth_cells,7325
kitale_ice,timed_endpoints,15072
kitale_ice,wire_length_um,291609
kitale_tile,bench_snapshot_interval_cycles,21
kitale_tile,bench_snapshot_rate_msps,50.6
kitale_tile,bench_steady_end_ns,34548.8
kitale_tile,bench_steady_start_ns,1943.2
kitale_tile,bench_switch_cost_cycles,21
kitale_tile,cell_area_um2,8227.76
kitale_tile,core_area_um2,13017
kitale_tile,die_area_um2,13545.2
kitale_tile,excepted_endpoints,0
kitale_tile,exceptions,3
kitale_tile,hold_slack_ns,0.008054
kitale_tile,period_ns,0.941
kitale_tile,power_mw,28.3534
kitale_tile,setup_slack_ns,0.020902
kitale_tile,synth_cells,56459
kitale_tile,timed_endpoints,34957
kitale_tile,wire_length_um,335910
