name,figure,value
flounder_l1d,bench_load_gbps,14.4014
flounder_l1d,bench_load_latency_cycles,5
flounder_l1d,bench_restore_cycles,521
flounder_l1d,bench_store_burst_ratio,1.5
flounder_l1d,bench_store_retire_cycles,2
flounder_l1d,cell_area_um2,8190.94
flounder_l1d,core_area_um2,42265.4
flounder_l1d,die_area_um2,44080.1
flounder_l1d,excepted_endpoints,0
flounder_l1d,exceptions,2
flounder_l1d,hold_slack_ns,0.004933
flounder_l1d,period_ns,1.111
flounder_l1d,power_mw,87.9289
flounder_l1d,setup_slack_ns,0.032781
flounder_l1d,synth_cells,47029
flounder_l1d,timed_endpoints,45476
flounder_l1d,wire_length_um,741431
