# Global routing setup

source [file join [file dirname [info script]] padding.tcl]

# Route the clock tree above the leaf nets on M5 and M6
# Nets that drive registers take the signal layers, so that only their pin
# access leaves M5 and M6 at the trunk end.
set_routing_layers -signal M2-M7 -clock M5-M6

# Reserve routing resources per layer
# Pin access crowds M2 and M3, where a flat 0.25 left 42,769 violations after
# the router's first pass (run route-d3) while M5 and M7 stayed nearly empty.
# Larger reserves on the low layers push long nets up.
set_global_routing_layer_adjustment M2 $::env(RDOQ_LAYER_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(RDOQ_LAYER_ADJUSTMENT_M3)
set_global_routing_layer_adjustment M4 $::env(RDOQ_LAYER_ADJUSTMENT_M4)
set_global_routing_layer_adjustment M5-M7 $::env(RDOQ_LAYER_ADJUSTMENT_UPPER)
