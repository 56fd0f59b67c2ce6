name,figure,value
rdoq,bench_coef_per_kcycle,996
rdoq,bench_cost_latency_cycles,11
rdoq,bench_traffic_end_ns,25956
rdoq,bench_traffic_start_ns,4199
rdoq,cell_area_um2,21954.9
rdoq,core_area_um2,48369.5
rdoq,die_area_um2,49581.7
rdoq,excepted_endpoints,19723
rdoq,exceptions,18
rdoq,hold_slack_ns,0.001832
rdoq,max_delays_ns,1.176
rdoq,period_ns,1.176
rdoq,power_mw,80.1492
rdoq,setup_slack_ns,0.012083
rdoq,synth_cells,144944
rdoq,timed_endpoints,77924
rdoq,wire_length_um,921371
