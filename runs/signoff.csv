name,figure,value
rdoq,bench_coef_per_kcycle,996
rdoq,bench_cost_latency_cycles,11
rdoq,bench_traffic_end_ns,25956
rdoq,bench_traffic_start_ns,4199
rdoq,cell_area_um2,21897.5
rdoq,core_area_um2,48369.5
rdoq,die_area_um2,49581.7
rdoq,excepted_endpoints,19567
rdoq,exceptions,14
rdoq,hold_slack_ns,-0.297779
rdoq,max_delays_ns,1.176
rdoq,period_ns,1.176
rdoq,power_mw,80.1192
rdoq,setup_slack_ns,-0.026551
rdoq,synth_cells,143835
rdoq,timed_endpoints,77925
rdoq,wire_length_um,907057
