# Clock trunk routing pass

read_db $::env(TRUNK_DB)
set_thread_count $::env(TRUNK_THREADS)

# Route on the layers given, escapes on M2 to M5 and trunks on M5 and M6
set_routing_layers -signal $::env(TRUNK_LAYERS) -clock $::env(TRUNK_LAYERS)
global_route -allow_congestion
detailed_route -output_drc $::env(TRUNK_DRC) -droute_end_iter 14 -verbose 1

write_db $::env(TRUNK_ROUTED).odb
write_def $::env(TRUNK_ROUTED).def
