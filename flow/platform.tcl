# Session setup before the constraints are read

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Time scan_en and test_mode as clocked inputs, so that shift paths are repaired too
set ::test_controls_free 1
