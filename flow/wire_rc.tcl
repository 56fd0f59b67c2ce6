# Wire parasitics for placement

# Estimate clock nets on M5, where the tree's trunks are routed, rather than with the
# platform's average of 51 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
