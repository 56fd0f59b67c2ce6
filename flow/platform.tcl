# Session setup before the constraints are read

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Hold scan_en and test_mode at 0 through placement
# Free, scan_en reaches every flop through one net of 18,000 loads that is not
# buffered before global placement. Its slack of about -75 ns then sets the scale of
# the timing-driven net weights and hides the real critical paths. The clock tree
# stage reads the constraints again with the test controls free, so that shift
# paths get hold repair.
set ::test_controls_free 0

# Time through the asynchronous clears in every step
# The constraints set this, and write_sdc carries it into the constraints that each
# step writes. Setting it here as well holds it from the start of every session,
# before any constraints are read.
set ::sta_preset_clear_arcs_enabled 1
