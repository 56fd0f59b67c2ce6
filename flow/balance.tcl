# Clock gate balancing

# Measure the mean clock latency of the registers behind each clock gate
# Registers on no gate fall in the group named "". Latencies are at the slow corner.
proc ::gated_latencies { clock } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set groups [dict create]
  dict for {pin corners} [dict get $all $clock] {
    set latency [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
      set driver [::clock_net_driver $net]
      if { $driver eq "NULL" } {
        break
      }
      if { [string match ICG* [[$driver getMaster] getName]] } {
        set gate [$driver getName]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict lappend groups $gate [expr {$latency * 1e12}]
  }
  set means [dict create]
  dict for {gate values} $groups {
    dict set means $gate [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  return $means
}

proc ::latency_spread { means } {
  set low {}
  set high {}
  dict for {gate entry} $means {
    lassign $entry mean count
    lappend low $mean
  }
  return [format "group means %.1f to %.1f ps" [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$low]]
}

# Advance the late clock gates
# Some gates hang deep in the tree and clock their registers 40 to 60 ps after the
# ungated ones. The clock pin of each gate more than RDOQ_BALANCE_LATE behind the
# ungated mean moves up one level, onto the net that feeds its buffer, which takes
# one buffer's delay off its registers.
set block [ord::get_db_block]
set advanced 0
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set means [gated_latencies clk]
  if { ![dict exists $means ""] } {
    break
  }
  set target [lindex [dict get $means ""] 0]
  dict for {gate entry} $means {
    lassign $entry mean count
    if { $gate eq "" || $mean - $target <= $::env(RDOQ_BALANCE_LATE) } {
      continue
    }
    set iterm [[$block findInst $gate] findITerm CLK]
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if { $parent eq "NULL" } {
      continue
    }
    $iterm disconnect
    $iterm connect $parent
    incr advanced
  }
  estimate_parasitics -placement
  utl::info FLW 952 [format "Advancing pass %d: %d late gates moved up one level in all, ungated mean %.1f ps" \
    $pass $advanced $target]
}

# Delay the early clock gates
# The tree builder balances the gated branches only coarsely, so the registers
# behind some gates are clocked up to 70 ps ahead of the ungated ones. Buffers in
# front of each early gate's clock pin bring its registers to the mean of the
# ungated registers. Two passes correct for the assumed buffer delay.
set dbu [$block getDbUnitsPerMicron]
set step $::env(RDOQ_BALANCE_STEP)
set added 0
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set means [gated_latencies clk]
  if { ![dict exists $means ""] } {
    break
  }
  set target [lindex [dict get $means ""] 0]
  utl::info FLW 950 [format "Balancing pass %d: ungated mean %.1f ps, %s" $pass $target [latency_spread $means]]
  dict for {gate entry} $means {
    lassign $entry mean count
    set buffers [expr {int(round(($target - $mean) / $step))}]
    if { $gate eq "" || $buffers <= 0 } {
      continue
    }
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    for { set i 0 } { $i < $buffers } { incr i } {
      insert_buffer -buffer_cell $::env(RDOQ_BALANCE_BUFFER) \
        -buffer_name clock_balance_$added -net_name clock_balance_net_$added \
        -load_pins [get_pins -of_objects [get_cells $gate] -filter "name == CLK"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" } {
        [$iterm getNet] setSigType CLOCK
      }
    }
  }
  estimate_parasitics -placement
}
set means [gated_latencies clk]
utl::info FLW 951 "Balancing added $added buffers, [latency_spread $means]"
