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

# The mean latency of the ungated registers, and the clock gates whose registers'
# mean lies more than RDOQ_BALANCE_LATE behind it; nothing without ungated registers
proc ::late_gates { } {
  set means [gated_latencies clk]
  if { ![dict exists $means ""] } {
    return {}
  }
  set target [lindex [dict get $means ""] 0]
  set late {}
  dict for {gate entry} $means {
    if { $gate ne "" && [lindex $entry 0] - $target > $::env(RDOQ_BALANCE_LATE) } {
      lappend late $gate
    }
  }
  return [list $target $late]
}

# Take out the first buffer behind the late clock gates
# The tree builder gives each gated net a tree of its own. Behind the context
# store's shadow-entry gates, which clock 7 registers each, it put a buffer that
# feeds two more, and those registers were the latest of the block, 63 ps behind
# the ungated mean on the routed database of run signoff-c1. Where a gate more
# than RDOQ_BALANCE_LATE behind the ungated mean drives one buffer alone, and
# that buffer drives at most RDOQ_BALANCE_COLLAPSE_FANOUT buffers, the gate drives
# those buffers itself, which takes one buffer's delay off its registers.
# 0 leaves the gated trees as built.
proc ::gate_buffer_collapse { max_fanout } {
  set block [ord::get_db_block]
  set removed 0
  foreach gate [lindex [late_gates] 1] {
    set gclk [[$block findInst $gate] findITerm GCLK]
    set net [$gclk getNet]
    if { $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] } {
      continue
    }
    set out_net [[$buffer findITerm Y] getNet]
    if { $out_net eq "NULL" } {
      continue
    }
    set next {}
    set tree_only 1
    foreach iterm [$out_net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lappend next $iterm
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set tree_only 0
      }
    }
    if { !$tree_only || [llength $next] == 0 || [llength $next] > $max_fanout } {
      continue
    }
    foreach iterm $next {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr removed
  }
  estimate_parasitics -placement
  return $removed
}
# Clock gates and ungated registers below a clock net, through buffers
proc ::tree_below { net } {
  set gates {}
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      lappend gates [$inst getName]
    } elseif { [string match BUF* $master] } {
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" } {
        lassign [tree_below $out] below_gates below_registers
        lappend gates {*}$below_gates
        incr registers $below_registers
      }
    } else {
      incr registers
    }
  }
  return [list $gates $registers]
}

# Take out the tree builder's delay buffers ahead of late clock gates
# The tree builder balances each gated tree against the register tree with
# chains of delay buffers (delaybuf_*), sized by its own delay estimate. On the
# placement of run n1 it overshot: gated groups came 40 to 80 ps behind the
# ungated mean, behind up to five delay buffers of one load each. A delay buffer
# of one load whose subtree holds only clock gates, every one of them more than
# RDOQ_BALANCE_LATE behind, is removed; its load moves to its input net. One
# buffer per chain goes in each pass, since the latencies are measured again.
proc ::trim_delay_buffers { passes } {
  set block [ord::get_db_block]
  set removed 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set means [gated_latencies clk]
    if { ![dict exists $means ""] } {
      break
    }
    set target [lindex [dict get $means ""] 0]
    set candidates {}
    set trimmed {}
    foreach inst [$block getInsts] {
      if { ![string match delaybuf_* [$inst getName]] } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if { $input eq "NULL" || $output eq "NULL" || [llength [$output getITerms]] != 2 } {
        continue
      }
      lassign [tree_below $output] gates registers
      if { $registers > 0 || [llength $gates] == 0 } {
        continue
      }
      set all_late 1
      foreach gate $gates {
        if { ![dict exists $means $gate] || [lindex [dict get $means $gate] 0] - $target <= $::env(RDOQ_BALANCE_LATE) } {
          set all_late 0
          break
        }
      }
      if { !$all_late } {
        continue
      }
      lappend candidates [$inst getName]
    }
    foreach name $candidates {
      set driver [::clock_net_driver [[[$block findInst $name] findITerm A] getNet]]
      if { $driver eq "NULL" || [lsearch -exact $candidates [$driver getName]] < 0 } {
        lappend trimmed $name
      }
    }
    foreach name $trimmed {
      set inst [$block findInst $name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    incr removed [llength $trimmed]
    estimate_parasitics -placement
    utl::info FLW 954 [format "Delay buffer pass %d: %d removed, ungated mean %.1f ps, %s" \
      $pass [llength $trimmed] $target [latency_spread [gated_latencies clk]]]
    if { [llength $trimmed] == 0 } {
      break
    }
  }
  return $removed
}
if { $::env(RDOQ_BALANCE_TRIM_PASSES) > 0 } {
  trim_delay_buffers $::env(RDOQ_BALANCE_TRIM_PASSES)
}

if { $::env(RDOQ_BALANCE_COLLAPSE_FANOUT) > 0 } {
  set collapsed [gate_buffer_collapse $::env(RDOQ_BALANCE_COLLAPSE_FANOUT)]
  utl::info FLW 953 "Collapsing: $collapsed late gates drive their tree's second level, [latency_spread [gated_latencies clk]]"
}

# Advance the late clock gates
# Some gates hang deep in the tree and clock their registers 40 to 60 ps after the
# ungated ones. The clock pin of each gate more than RDOQ_BALANCE_LATE behind the
# ungated mean moves up one level, onto the net that feeds its buffer, which takes
# one buffer's delay off its registers. Each pass moves a gate by one level.
set block [ord::get_db_block]
set advanced 0
for { set pass 1 } { $pass <= $::env(RDOQ_BALANCE_ADVANCE_PASSES) } { incr pass } {
  lassign [late_gates] target gates
  if { $target eq "" } {
    break
  }
  foreach gate $gates {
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
