# Scan chain stitching

# Chains are cut from one serpentine order over the placed flops: vertical strips
# from west to east, up one strip and down the next, so that every chain starts and
# ends near the south edge. The pclk flops come first, so only chain 0 crosses
# between the clocks, through one lockup latch.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8
set strip_count [expr {2 * $chain_count}]
set die_width [expr {[[$block getDieArea] xMax]}]
set strip_width [expr {$die_width / $strip_count}]
set scan_enable [$block findNet scan_en]

proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc serpentine_key { inst strip_width } {
  lassign [$inst getLocation] x y
  set strip [expr {int($x / $strip_width)}]
  set height [expr {$strip % 2 == 0 ? $y : -$y}]
  return [list $strip $height]
}

proc compare_keys { a b } {
  foreach left [lindex $a 0] right [lindex $b 0] {
    if { $left < $right } {
      return -1
    }
    if { $left > $right } {
      return 1
    }
  }
  return 0
}

proc new_net { name } {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    utl::error FLW 920 "Net $name exists already"
  }
  return $net
}

proc new_inst { master_name name near } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_driver { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if { [string match BUF* $master_name] } {
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if { $input_net ne "NULL" && [llength [$input_net getITerms]] == 1 } {
        remove_driver $input_net
        odb::dbNet_destroy $input_net
      }
    } elseif { [string match TIE* $master_name] } {
      odb::dbInst_destroy $driver
    } else {
      utl::error FLW 923 "[$net getName] is driven by [$driver getName], not by a tie"
    }
  }
}

# Collect scan cells by clock
set cells_by_clock [dict create]
set asynchronous {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    set kind scan
  } elseif { [string match DFFASRHQN* $master_name] } {
    set kind asynchronous
    lappend asynchronous $inst
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
    utl::error FLW 921 "Flop [$inst getName] ($master_name) has no scan path"
  } else {
    continue
  }
  set clock [clock_root $inst]
  if { $clock eq "" } {
    utl::error FLW 922 "No clock port found for [$inst getName]"
  }
  dict lappend cells_by_clock $clock [list [serpentine_key $inst $strip_width] $inst]
}

# Order each clock's cells along the serpentine
set order {}
set clocks [lsort [dict keys $cells_by_clock]]
if { "pclk" in $clocks } {
  set clocks [list pclk {*}[lsearch -all -inline -not -exact $clocks pclk]]
}
foreach clock $clocks {
  foreach item [lsort -command compare_keys [dict get $cells_by_clock $clock]] {
    lappend order [list $clock [lindex $item 1]]
  }
  puts "Scan stitch: [llength [dict get $cells_by_clock $clock]] cells on $clock"
}

# Put a scan multiplexer ahead of each asynchronous flop
# These are the reset synchronizers, which have no scan twin. The multiplexer is an
# AO22 with scan_en and its complement, so D passes unchanged with scan_en low.
set scan_inputs [dict create]
if { [llength $asynchronous] > 0 } {
  set inverter [new_inst INVx2_ASAP7_75t_L scan_en_inverter [lindex $asynchronous 0]]
  set scan_enable_n [new_net scan_en_n]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $scan_enable_n
  set index 0
  foreach inst $asynchronous {
    set data [$inst findITerm D]
    set data_net [$data getNet]
    set mux [new_inst AO22x1_ASAP7_75t_L scan_mux_$index $inst]
    # A net named like its cell stops Yosys reading the final netlist, so the outputs get their own names.
    set mux_net [new_net scan_mux_${index}_out]
    $data disconnect
    $data connect $mux_net
    [$mux findITerm Y] connect $mux_net
    [$mux findITerm B1] connect $data_net
    [$mux findITerm B2] connect $scan_enable_n
    [$mux findITerm A2] connect $scan_enable
    dict set scan_inputs [$inst getName] [$mux findITerm A1]
    incr index
  }
}

proc scan_input { inst } {
  upvar scan_inputs scan_inputs
  if { [dict exists $scan_inputs [$inst getName]] } {
    return [dict get $scan_inputs [$inst getName]]
  }
  return [$inst findITerm SI]
}

# Cut the order into balanced chains
# A chain may not end on a synchronizer's first stage, which would leave the flop
# that catches metastability driving a scan output.
set total [llength $order]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  set last [lindex $members end 1]
  if { [string match *sync_stage1* [$last getName]] } {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend chains $members
  incr start $length
}

# Buffer a scan input at its port
# The placer buffered the other inputs before the chains existed, when the scan_in
# ports had no load, so these get their port buffer here.
proc scan_in_buffer { port chain } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [new_net scan_in_buffer_${chain}_out]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $net
  return $net
}

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [scan_in_buffer $scan_in $chain]
  set previous_clock ""
  set previous_inst NULL
  puts $report "chain $chain [llength $members] scan_in\[$chain\]"
  foreach member $members {
    lassign $member clock inst
    if { $previous_clock ne "" && $clock ne $previous_clock } {
      set latch [new_inst DLLx1_ASAP7_75t_R scan_lockup_$chain $previous_inst]
      set latch_net [new_net scan_lockup_${chain}_out]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
      puts $report "  lockup [$latch getName] $previous_clock $clock"
      incr lockups
    }
    set input [scan_input $inst]
    $input disconnect
    $input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_inst $inst
    puts $report "  [$inst getName] $clock"
  }

  # Drive the scan output through a buffer from the last cell
  # The RTL ties scan_out low. The tie cell, and a port buffer behind it, are removed.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  remove_driver $out_net
  set buffer [new_inst BUFx2_ASAP7_75t_L scan_out_buffer_$chain $previous_inst]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  puts $report "  scan_out\[$chain\]"
  puts "Scan stitch: chain $chain has [llength $members] cells"
}
close $report
puts "Scan stitch: $total cells in $chain_count chains, $lockups lockup latches"
