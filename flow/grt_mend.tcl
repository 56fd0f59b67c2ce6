# Mend data slews and scan-port hold after global routing
#
# Sign-off of the routed design of run route-s1 found what the stage's own repair,
# on global-route parasitics, had passed: 33 data pins up to 0.352 ns against the
# 0.32 ns slew limit (mostly loads of one 50-pin net), and a scan input 0.27 ps
# short of hold at the fast corner on a path from its scan_in port. Routed wires
# came out longer than the estimate, so this step repairs against tighter targets
# before detailed routing:
#   - data slew with a margin of RDOQ_MEND_SLEW_MARGIN percent below the limit;
#   - scan inputs fed from a scan_in port with less than RDOQ_MEND_HOLD_MARGIN ps
#     of hold get delay cells. A scan input is read only in the shift mode.
# It runs as the global-route stage's last hook, and on its own (make grt-mend)
# on a database that global routing wrote. Either way it routes globally again
# at the end and writes the guides.

source [file join [file dirname [info script]] padding.tcl]

source [file join [file dirname [info script]] grt_report.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
mend_report "before mend"

# Legalize the changes and route their nets globally again
# Global-route parasitics are read again only once the changed nets are routed.
proc ::mend_route { name } {
  source [file join $::mend_dir padding.tcl]
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_mend_$name.rpt
  estimate_parasitics -global_routing
}
set ::mend_dir [file dirname [info script]]

# Data slew with margin
global_route -start_incremental
log_cmd repair_design -slew_margin $::env(RDOQ_MEND_SLEW_MARGIN) -verbose
mend_route slew

# Register clock pins are left as the tree stage sized them. A trial that sized
# up the drivers of pins over RDOQ_CLOCK_SLEW_TARGET and buffered the far pins of
# the largest ones (7 drivers, run grt-mend 9) left 65 pins over the target with
# the slowest at 84.2 ps, against 107 and 87.7 ps without it (run grt-mend 10).
# It moved those registers' clock arrivals and took fast hold to -12.2 ps (+5.5
# without it). Its setup figure, -34.0 ps, was first read as its own cost; the
# rest of the step gives -41.8 ps without it. Route-s1's one clock pin over the
# sign-off limit lies 86 um from the other loads of its buffer, where a buffer at
# their centre would not serve it.

# Scan ports below the hold margin
# The one hold miss of route-s1 ran from a scan_in port to the first register of
# its chain: 10 ps on global-route parasitics, -0.27 ps on the routed design. The
# port's links get RDOQ_MEND_HOLD_MARGIN. The other scan links keep the stage's
# margin: at 20 ps on placement parasitics, 4,456 of them would take a delay cell
# (run grt-mend 6). The links are judged on the global routes: on placement
# estimates the scan_in[5] link of run signoff-c2 passed and then missed hold by
# 12.7 ps routed.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
source [file join [file dirname [info script]] delay_cells.tcl]
set lacking [hold_lacking $::env(RDOQ_MEND_HOLD_MARGIN) -from [get_ports scan_in*] -group_path_count 100]
set port_mend 0
delay_cells $lacking port_mend port_mend
utl::info FLW 978 "Scan port mend: [dict size $lacking] inputs, $port_mend delay cells"

# Legalize and route globally again
source [file join [file dirname [info script]] padding.tcl]
log_cmd detailed_placement
check_placement -verbose
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_mend.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
mend_report "after mend"

write_guides $::env(RESULTS_DIR)/route.guide
