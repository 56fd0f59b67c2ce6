# Global routing setup

source [file join [file dirname [info script]] padding.tcl]

# Route the clock tree above the leaf nets on M5 and M6
# Nets that drive registers take the signal layers, so that only their pin
# access leaves M5 and M6 at the trunk end.
set_routing_layers -signal M2-M7 -clock M5-M6

# Reserve routing resources per layer
set_global_routing_layer_adjustment M2-M7 $::env(RDOQ_LAYER_ADJUSTMENT)
