# Clock trunks ahead of the signal nets

# Route the trunks, then the other nets around them
# The router leaves the trunks' M5 and M6 guides even when it routes them alone,
# so each trunk pin gets its own escape to an M5 stub first, the trunks are routed
# on M5 and M6 between the stubs, and the other nets are routed with the trunk
# wiring held as blockages, since the router does not judge corner spacing
# against special wires. The signal nets in the rule check's few markers against
# the trunks are then routed again. The steps write 5_2_route.odb, which the
# flow's route stage then takes as up to date.
set steps [file join [file dirname [file normalize [info script]]] trunk trunk_steps.sh]
exec >@stdout 2>@stderr $steps $::env(RESULTS_DIR) $::env(RESULTS_DIR)/trunk $::env(NUM_CORES)
