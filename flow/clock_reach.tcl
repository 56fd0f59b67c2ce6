# Clock tree edits after the tree is built

# Registers far from their leaf buffer
# The tree builder can leave a register tens of microns from the buffer that
# drives it: on route-s2, 166 register clock pins stood over 40 um from their
# driver, up to 96 um, and the five pins over the clock slew limit at sign-off
# were among them (run eco-s2). Each register farther than RDOQ_CLOCK_SINK_REACH
# um from its driver moves to the nearest leaf buffer of the same branch, that is
# one under the same clock gate or clock port with the same number of inverters on
# the way, if that one stands within the reach. The branch's leaves share one
# balanced latency, so the move keeps the register's arrival close. Registers with
# no such leaf near them get a buffer of their own, RDOQ_CLOCK_REACH_BUFFER, at
# the centre of those within the reach of one another, driven from their leaf
# buffer's input: the long wire then lies one level up the tree, and the new
# buffer stands level with the leaf buffer.

# Walk up from a clock net through buffers and inverters to the net that a clock
# gate or a port drives; return that net and the inverter count on the way
proc ::clock_branch_root { net } {
  set inverters 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set master_name [[$driver getMaster] getName]
    if { ![regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
      break
    }
    if { [regexp {^(INV|CKINV)} $master_name] } {
      incr inverters
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  return [list $net [expr {$inverters % 2}]]
}

# The driver of a net, or NULL
proc ::clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Make a clock buffer PREFIX_INDEX at X Y with its output net PREFIX_net_INDEX,
# driven from PARENT, and hang the pins LOADS on it. The buffer is made in the
# database, so the estimator never sees a pin moved between nets (insert_buffer
# after such a move stops with EST-0104).
proc ::clock_buffer_add { prefix index master_name x y parent loads } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $buffer
}

# Move far registers; return the number moved and the number left
proc ::clock_reach_mend { reach_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  # Leaf buffers by branch, as {root parity} -> list of {inst x y}
  set leaves [dict create]
  set far {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(DFF|SDF)} $master_name] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
      continue
    }
    set net [$clock_pin getNet]
    set driver [clock_net_driver $net]
    if { $driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      continue
    }
    lassign [$driver getLocation] dx dy
    lassign [$inst getLocation] sx sy
    set branch [clock_branch_root $net]
    set key [list [[lindex $branch 0] getName] [lindex $branch 1]]
    dict set leaves $key [$driver getName] [list $dx $dy]
    set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
    if { $distance > $reach } {
      lappend far [list $inst $clock_pin $key $driver $distance]
    }
  }
  set moved 0
  set left [dict create]
  foreach entry $far {
    lassign $entry inst clock_pin key driver distance
    lassign [$inst getLocation] sx sy
    set best ""
    set best_distance $distance
    dict for {name location} [dict get $leaves $key] {
      lassign $location x y
      set candidate [expr {abs($x - $sx) + abs($y - $sy)}]
      if { $candidate < $best_distance } {
        set best $name
        set best_distance $candidate
      }
    }
    if { $best eq "" || $best_distance > $reach } {
      dict lappend left [$driver getName] $inst
      continue
    }
    set net [[[$block findInst $best] findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
    utl::info FLW 948 [format "%s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
      [$driver getName] [expr {double($distance) / $dbu}] $best [expr {double($best_distance) / $dbu}]]
  }
  # Buffers for the rest, one for each group of registers of a leaf that lie
  # within the reach of the group's first
  set buffers 0
  set buffered 0
  dict for {driver_name insts} $left {
    set driver [$block findInst $driver_name]
    set parent [[$driver findITerm A] getNet]
    while { [llength $insts] > 0 } {
      lassign [[lindex $insts 0] getLocation] fx fy
      set group {}
      set rest {}
      foreach inst $insts {
        lassign [$inst getLocation] x y
        if { abs($x - $fx) + abs($y - $fy) <= $reach } {
          lappend group $inst
        } else {
          lappend rest $inst
        }
      }
      set insts $rest
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set loads {}
      foreach inst $group {
        lappend loads [$inst findITerm CLK]
      }
      clock_buffer_add clock_reach $buffers $::env(RDOQ_CLOCK_REACH_BUFFER) $x $y $parent $loads
      utl::info FLW 947 [format "clock_reach_%d beside %d registers of %s, driven from %s" \
        $buffers [llength $group] $driver_name [$parent getName]]
      incr buffers
      incr buffered [llength $group]
    }
  }
  utl::info FLW 949 "Clock reach $reach_um um: [llength $far] registers beyond it, $moved moved to a nearer leaf, $buffered on $buffers new buffers"
  return [list $moved $buffered $buffers]
}

# Split a leaf whose driver has no larger size: the half of its registers that
# lie farthest from it go to a new buffer at their centre, driven from the
# driver's input like the leaf buffer itself; return the new buffer's name
proc ::clock_leaf_split { driver_name } {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set parent [[$driver findITerm A] getNet]
  set net [[$driver findITerm Y] getNet]
  lassign [$driver getLocation] dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  if { [llength $sinks] < 2 } {
    return ""
  }
  set sinks [lsort -integer -decreasing -index 0 $sinks]
  set moving [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  foreach sink $moving {
    incr sum_x [lindex $sink 2]
    incr sum_y [lindex $sink 3]
  }
  set index 0
  while { [$block findInst clock_split_$index] ne "NULL" } {
    incr index
  }
  set loads {}
  foreach sink $moving {
    lappend loads [lindex $sink 1]
  }
  clock_buffer_add clock_split $index $::env(RDOQ_CLOCK_REACH_BUFFER) \
    [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}] $parent $loads
  utl::info FLW 946 "$driver_name split: [llength $moving] of its [llength $sinks] registers on clock_split_$index"
  return clock_split_$index
}
