name,figure,value
op_cache,bench_cycles,5895
op_cache,bench_hit_latency_cycles,6
op_cache,bench_hit_ops_per_cycle,4
op_cache,bench_hit_stream_end_ns,1901.2
op_cache,bench_hit_stream_start_ns,1582.4
op_cache,bench_idle_end_ns,6737.9
op_cache,bench_idle_start_ns,6032.3
op_cache,bench_load_end_ns,5513.7
op_cache,bench_load_start_ns,221.7
op_cache,cell_area_um2,7943.32
op_cache,core_area_um2,38220.6
op_cache,die_area_um2,40646.7
op_cache,excepted_endpoints,230
op_cache,exceptions,18
op_cache,hold_slack_ns,0.006083
op_cache,max_delays_ns,1.1765
op_cache,period_ns,1.1765
op_cache,power_mw,58.6929
op_cache,setup_slack_ns,0.018016
op_cache,synth_cells,44493
op_cache,timed_endpoints,43493
op_cache,wire_length_um,773493
