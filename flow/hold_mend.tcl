# Mend the scan links that hold repair leaves

# repair_timing -hold leaves some scan inputs below the margin (RSZ-0064), mostly
# where a flop behind an early clock gate feeds the next flop of its chain. Each
# such pin gets delay cells (delay_cells.tcl), and a second pass takes what the
# first left. The margin is RDOQ_HOLD_MARGIN, or ::mend_margin where the caller
# sets one.
source [file join [file dirname [info script]] delay_cells.tcl]
set mend_count 0
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set lacking [hold_lacking [expr {[info exists ::mend_margin] ? $::mend_margin : $::env(RDOQ_HOLD_MARGIN)}] \
    -group_path_count 5000]
  delay_cells $lacking hold_mend mend_count
  utl::info FLW 962 "Hold mend pass $pass: [dict size $lacking] scan inputs below the margin, $mend_count delay cells in all"
}
