# Slack at both corners and the slowest register clock pin, for the steps after global routing

proc ::mend_report { name } {
  foreach corner {slow fast} {
    utl::info FLW 970 [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $name $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if { $slew > $::env(RDOQ_CLOCK_SLEW_TARGET) } {
      incr over
    }
    if { $slew > $worst } {
      set worst $slew
    }
  }
  utl::info FLW 972 [format "%s: %d slew, %d capacitance and %d fanout violations" $name \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  utl::info FLW 971 [format "%s: clock pin slew worst %.1f ps at the slow corner, %d pins over %s ps" \
    $name $worst $over $::env(RDOQ_CLOCK_SLEW_TARGET)]
}
