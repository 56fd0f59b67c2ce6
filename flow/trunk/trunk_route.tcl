# Clock trunk route

read_db $::env(TRUNK_DB)
set_thread_count $::env(TRUNK_THREADS)

# Route on M2 to M6
# M7 stays closed to the trunks, and obstructions from trunk_prep.py leave M2 to M4
# open only around the trunk pins.
set_routing_layers -signal M2-M6 -clock M5-M6

detailed_route -output_drc $::env(TRUNK_DRC) -droute_end_iter 14 -verbose 1

write_db $::env(TRUNK_ROUTED).odb
write_def $::env(TRUNK_ROUTED).def
