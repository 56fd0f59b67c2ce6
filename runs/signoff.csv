name,figure,value
rdoq,bench_coef_per_kcycle,996
rdoq,bench_cost_latency_cycles,11
rdoq,bench_traffic_end_ns,25956
rdoq,bench_traffic_start_ns,4199
