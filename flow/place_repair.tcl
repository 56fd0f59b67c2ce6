# Setup repair after placement

# The stock flow repairs only slew, capacitance and fanout before the clock tree.
# Setup is repaired here on the legal placement and legalized again, with the
# padding still set from the detailed placement step. The repair works on the worst
# 5% of the failing endpoints, which bounds its run time on this design.
log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -repair_tns $::env(RDOQ_PLACE_REPAIR_TNS) -skip_last_gasp -verbose
log_cmd detailed_placement
optimize_mirroring
utl::info FLW 930 "Placement violations after setup repair: [check_placement -verbose]"
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_tns
