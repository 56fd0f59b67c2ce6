# Repair setup and hold after the global-route mend
# The mend's buffers on high-fanout nets and the fresh global route took slow
# setup on global-route parasitics from -1.5 to -41.8 ps (run grt-mend 10), so
# timing is repaired again with the stage's margins, in the router's incremental
# mode, before detailed routing.

source [file join [file dirname [info script]] grt_report.tcl]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
mend_report "before repair"
global_route -start_incremental
log_cmd repair_timing -setup_margin $::env(RDOQ_SETUP_MARGIN) -hold_margin $::env(RDOQ_HOLD_MARGIN) \
  -repair_tns $::env(RDOQ_REPAIR_TNS) -skip_last_gasp -verbose
source [file join [file dirname [info script]] padding.tcl]
log_cmd detailed_placement
check_placement -verbose
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_mend_repair.rpt
estimate_parasitics -global_routing
mend_report "after repair"

# Repair data slew again
# The timing repair resizes and removes buffers: in run signoff-c2 it left 55
# pins over the slew limit, which it does not judge, and they were 136 routed.
global_route -start_incremental
log_cmd repair_design -slew_margin $::env(RDOQ_MEND_SLEW_MARGIN) -verbose
source [file join [file dirname [info script]] padding.tcl]
log_cmd detailed_placement
check_placement -verbose
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_mend_slew.rpt
estimate_parasitics -global_routing
mend_report "after slew repair"
write_guides $::env(RESULTS_DIR)/route.guide
