name,figure,value
wau_partition,bench_busy_end_ns,9828.42
wau_partition,bench_busy_start_ns,454.998
wau_partition,bench_cycles,12729
wau_partition,bench_idle_end_ns,12003.4
wau_partition,bench_idle_start_ns,10023.1
wau_partition,bench_isolated_latency_cycles,49
wau_partition,bench_keys_per_cycle,3.124
wau_partition,bench_peak_keys_per_cycle,4
wau_partition,cell_area_um2,5302.59
wau_partition,core_area_um2,21680
wau_partition,die_area_um2,22008.7
wau_partition,excepted_endpoints,0
wau_partition,exceptions,2
wau_partition,hold_slack_ns,0.00623
wau_partition,period_ns,0.943
wau_partition,power_mw,30.1968
wau_partition,setup_slack_ns,0.00618
wau_partition,synth_cells,35089
wau_partition,timed_endpoints,18818
wau_partition,wire_length_um,308968
wau_top,bench_busy_end_ns,9828.42
wau_top,bench_busy_start_ns,454.998
wau_top,bench_cycles,12729
wau_top,bench_gate_64_key_latency_cycles,109
wau_top,bench_gate_one_key_latency_cycles,49
wau_top,bench_gate_tokens_partition_cycles,512
wau_top,bench_gate_tokens_random_cycles,1024
wau_top,bench_gate_tokens_raster_cycles,1024
wau_top,bench_gate_tokens_rotating_cycles,1024
wau_top,bench_idle_end_ns,12003.4
wau_top,bench_idle_start_ns,10023.1
wau_top,bench_isolated_latency_cycles,49
wau_top,bench_keys_per_cycle,3.124
wau_top,bench_peak_keys_per_cycle,4
wau_top,cell_area_um2,5647.68
wau_top,core_area_um2,120461
wau_top,die_area_um2,123486
wau_top,excepted_endpoints,8
wau_top,exceptions,6
wau_top,hold_slack_ns,0.005977
wau_top,max_delays_ns,10.943
wau_top,period_ns,0.943
wau_top,power_mw,144.886
wau_top,setup_slack_ns,0
wau_top,sustained_share_of_peak,0.781
wau_top,synth_cells,27905
wau_top,timed_endpoints,34114
wau_top,wire_length_um,898950
