name,figure,value
wau_partition,bench_busy_end_ns,9979.3
wau_partition,bench_busy_start_ns,636.997
wau_partition,bench_cycles,12893
wau_partition,bench_idle_end_ns,12158.1
wau_partition,bench_idle_start_ns,10177.8
wau_partition,bench_keys_per_cycle,3.115
wau_partition,bench_peak_keys_per_cycle,4
wau_partition,cell_area_um2,5299.93
wau_partition,core_area_um2,21680
wau_partition,die_area_um2,22008.7
wau_partition,excepted_endpoints,0
wau_partition,exceptions,2
wau_partition,hold_slack_ns,0.006973
wau_partition,period_ns,0.943
wau_partition,power_mw,29.61
wau_partition,setup_slack_ns,0.00284
wau_partition,synth_cells,35089
wau_partition,timed_endpoints,18818
wau_partition,wire_length_um,307781
