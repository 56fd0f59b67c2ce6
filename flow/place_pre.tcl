# Placement setup

source [file join [file dirname [info script]] padding.tcl]

# Limit the fanout of the placer's buffer trees
# A lane's rate region decode of pd_d fans out to 1,252 multiplexer inputs. The
# placer's tree for it ended in a BUFx10 with 112 loads spread over the lane, over
# the slew limit once routed (run signoff-c2). The constraints are read again at
# each stage, so the limit binds placement alone.
set_max_fanout $::env(RDOQ_PLACE_MAX_FANOUT) [current_design]
