# Mend the scan links that hold repair leaves

# repair_timing -hold leaves some scan inputs below the margin (RSZ-0064), mostly
# where a flop behind an early clock gate feeds the next flop of its chain. A scan
# input is read only in the shift mode, so delay cells in front of it change no
# functional path. Each such pin gets one delay cell for every RDOQ_MEND_STEP ps
# that it lacks at its worse corner, and a second pass takes what the first left.
set mend_block [ord::get_db_block]
set mend_dbu [$mend_block getDbUnitsPerMicron]
set mend_count 0
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set lacking [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $::env(RDOQ_HOLD_MARGIN)] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if { ![string match */SI $name] } {
        continue
      }
      set need [expr {$::env(RDOQ_HOLD_MARGIN) - [get_property $path slack]}]
      if { ![dict exists $lacking $name] || [dict get $lacking $name] < $need } {
        dict set lacking $name $need
      }
    }
  }
  set pins 0
  dict for {name need} $lacking {
    set cells [expr {int(ceil($need / $::env(RDOQ_MEND_STEP)))}]
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    lassign [$inst getLocation] x y
    for { set i 0 } { $i < $cells } { incr i } {
      insert_buffer -buffer_cell $::env(RDOQ_MEND_CELL) -load_pins [get_pins $name] \
        -buffer_name hold_mend_$mend_count -net_name hold_mend_net_$mend_count \
        -location [list [expr {double($x) / $mend_dbu}] [expr {double($y) / $mend_dbu}]]
      incr mend_count
    }
    incr pins
  }
  utl::info FLW 962 "Hold mend pass $pass: $pins scan inputs below the margin, $mend_count delay cells in all"
}
