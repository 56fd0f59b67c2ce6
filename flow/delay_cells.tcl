# Delay cells in front of scan inputs
#
# A scan input is read only in the shift mode, so delay cells in front of it
# change no functional path. hold_lacking times the hold paths that find_timing_paths
# gives with the extra arguments, at both corners, and returns each scan input
# below the margin with what it lacks at its worse corner. delay_cells gives each
# such pin one RDOQ_MEND_CELL for every RDOQ_MEND_STEP ps that it lacks, named
# PREFIX_N and PREFIX_net_N from the counter in the caller's variable COUNTER.

proc ::hold_lacking { margin args } {
  set lacking [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -endpoint_path_count 1 \
                    -slack_max $margin {*}$args] {
      set name [get_full_name [get_property $path endpoint]]
      if { ![string match */SI $name] } {
        continue
      }
      set need [expr {$margin - [get_property $path slack]}]
      if { ![dict exists $lacking $name] || [dict get $lacking $name] < $need } {
        dict set lacking $name $need
      }
    }
  }
  return $lacking
}

proc ::delay_cells { lacking prefix counter } {
  upvar 1 $counter count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name need} $lacking {
    set cells [expr {int(ceil(double($need) / $::env(RDOQ_MEND_STEP)))}]
    lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
    for { set i 0 } { $i < $cells } { incr i } {
      insert_buffer -buffer_cell $::env(RDOQ_MEND_CELL) -load_pins [get_pins $name] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
    utl::info FLW 977 [format "%s lacks %.1f ps: %d delay cells" $name $need $cells]
  }
}
