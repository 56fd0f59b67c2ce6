# Timing ECO on the routed database

set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] eco_route.tcl]

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set output $::env(RDOQ_ECO_RESULTS)

# Report slack at both corners
proc report_eco { name } {
  foreach corner {slow fast} {
    utl::info FLW 960 [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $name $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Read the final stage's routed parasitics for both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
# Extraction in this session would change the wires before the database is
# written: after it, 11 router shapes of the database were missing from the GDS
# (run eco-vt4, sign-off lvs).
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# Record the cells and wires before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return none
  }
  set data {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return [zlib crc32 $data]
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_signature $net]
}

# Balance the clock tree by threshold-voltage swaps
# After routing, a few gated branches of the tree clock their registers 25 to
# 30 ps ahead of or behind the rest, and the core skew at SS was 104 ps on run
# signoff-r1 against 80. Until the spread of register clock arrivals at the slow
# corner, without derates as the skew check measures it, is within
# RDOQ_ECO_SKEW_TARGET, the earliest register's branch is slowed and the
# latest's sped up by one flavour each round. The cell swapped is the one
# nearest the root whose registers all lie on that side of the mean, so no
# register moves the wrong way. The flavours share footprint and pins, so no
# wire changes. A swap that would take its output slew past the worst clock pin
# slew of the tree is taken back.
proc clock_cell_step { master direction } {
  set order {R L SL}
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] } {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  return $stem[lindex $order $index]
}
proc clock_net_source { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}
if { $::env(RDOQ_ECO_SKEW_TARGET) > 0 } {
  create_clock -name clk -period 1176 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set branches [dict create]
  set worst_slew 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if { [[[$db_pin getInst] getMaster] isBlock] } {
      continue
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    set net [$db_pin getNet]
    set branch {}
    while { $net ne "NULL" && [llength $branch] < 40 } {
      set source [clock_net_source $net]
      if { $source eq "NULL" } {
        break
      }
      lappend branch [$source getName]
      set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
      set net [[$source findITerm $input] getNet]
    }
    dict set branches [get_full_name $pin] [lreverse $branch]
  }
  set clock_swaps 0
  for { set round 1 } { $round <= $::env(RDOQ_ECO_SKEW_ROUNDS) } { incr round } {
    set below_min [dict create]
    set below_max [dict create]
    set low 1e9
    set high -1e9
    set sum 0.0
    dict for {pin branch} $branches {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set sum [expr {$sum + $arrival}]
      if { $arrival < $low } {
        set low $arrival
        set earliest $pin
      }
      if { $arrival > $high } {
        set high $arrival
        set latest $pin
      }
      foreach cell $branch {
        if { ![dict exists $below_min $cell] || $arrival < [dict get $below_min $cell] } {
          dict set below_min $cell $arrival
        }
        if { ![dict exists $below_max $cell] || $arrival > [dict get $below_max $cell] } {
          dict set below_max $cell $arrival
        }
      }
    }
    set mean [expr {$sum / [dict size $branches]}]
    utl::info FLW 973 [format "Clock round %d: arrivals %.1f to %.1f ps, skew %.1f ps, mean %.1f ps" \
      $round $low $high [expr {$high - $low}] $mean]
    if { $high - $low <= $::env(RDOQ_ECO_SKEW_TARGET) } {
      break
    }
    set moved 0
    foreach {pin direction} [list $earliest slower $latest faster] {
      foreach cell [dict get $branches $pin] {
        if { $direction eq "slower" ? [dict get $below_max $cell] >= $mean : [dict get $below_min $cell] <= $mean } {
          continue
        }
        set inst [$block findInst $cell]
        set master [[$inst getMaster] getName]
        set target [clock_cell_step $master $direction]
        if { $target eq "" || [llength [get_lib_cells -quiet */$target]] == 0 } {
          continue
        }
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$target] 0]
        set output_pin [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set slew [get_property [get_pins $cell/$output_pin] slew_max]
        if { $slew > $worst_slew } {
          replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
          continue
        }
        utl::info FLW 974 [format "%s: %s to %s, registers %.1f to %.1f ps" $cell $master $target \
          [dict get $below_min $cell] [dict get $below_max $cell]]
        incr moved
        incr clock_swaps
        break
      }
    }
    if { $moved == 0 } {
      break
    }
  }
  utl::info FLW 975 "Clock balancing: $clock_swaps cells swapped"
}

# Read the constraints again on the routed tree
# The port budgets refer to the register nearest the mean clock arrival. The
# constraints that each stage writes keep the register chosen when the tree was
# built (u_context_store.g_shadow[127].entry[0] in run signoff-r1), while sign-off
# chooses on the routed tree. There it chose a register of u_rate_table, and
# scan_in[4] missed hold by 6.8 ps against a budget that the ECO had met. Read
# after the routed parasitics, the budgets follow the routed tree. The test
# controls stay free and out of setup, as from the clock tree stage on.
set ::clock_tree_built 1
set ::test_controls_free 1
read_sdc $::env(RDOQ_CTS_SDC)
set_false_path -setup -from [get_ports {scan_en test_mode}]
foreach clock_name {clk pclk} {
  foreach {name pin} [array get ::clock_arrival::chosen $clock_name,*] {
    utl::info FLW 998 "Port budgets of $clock_name refer to [lindex [split $name ,] 1]"
  }
}
report_eco before

# Repair
# RDOQ_ECO_MOVES = all repairs setup and hold with every move, legalizes the
# changes and routes their nets again. RDOQ_ECO_MOVES = vt repairs setup by
# swaps to SLVT and hold by swaps to slower flavours alone: the flavours of a cell
# share their footprint and pins, so the routed wires stay as they are and the
# router does not run. RDOQ_ECO_MOVES = "vt insert" adds delay cells after the
# swaps where hold is still short, and routes only their nets.
set eco_moves $::env(RDOQ_ECO_MOVES)
if { $eco_moves ni {all vt {vt insert}} } {
  utl::error FLW 964 "RDOQ_ECO_MOVES is $eco_moves: all, vt or \"vt insert\""
}
if { [lindex $eco_moves 0] eq "vt" } {
  # repair_timing -sequence vt_swap stopped with a segmentation fault on this
  # database (run eco-vt1). Each round lists the swaps first and makes them after,
  # since a swap leaves the listed paths stale (a round that swapped while it
  # read them stopped the same way, run eco-vt3).
  # Setup below RDOQ_ECO_SETUP_MARGIN at the slow corner: every cell on the path
  # takes its SLVT flavour.
  for { set round 1 } { $round <= $::env(RDOQ_ECO_VT_ROUNDS) } { incr round } {
    set swaps [dict create]
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
                 -endpoint_path_count 5 -slack_max $::env(RDOQ_ECO_SETUP_MARGIN)]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] } {
          continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        set master [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
        if { [string match ICG* $master] || [string match *DFF* $master] || [string match SDF* $master] ||
             ![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} target] } {
          continue
        }
        if { [llength [get_lib_cells */$target]] > 0 } {
          dict set swaps $cell $target
        }
      }
    }
    set count [llength $paths]
    unset paths
    dict for {cell target} $swaps {
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$target] 0]
    }
    utl::info FLW 966 [format "VT round %d: %d paths below %s ps, %d cells swapped to SLVT, slow setup WNS %.1f" \
      $round $count $::env(RDOQ_ECO_SETUP_MARGIN) [dict size $swaps] [worst_slack -corner slow -max]]
    if { [dict size $swaps] == 0 } {
      break
    }
  }
  # Hold below RDOQ_ECO_HOLD_MARGIN at either corner: the cell nearest the
  # endpoint whose output keeps RDOQ_ECO_VT_SETUP_KEEP ps of setup at the slow
  # corner takes its next slower flavour (SL to L, L to R). Input paths miss
  # hold at the slow corner, where the clock arrives late, and register paths
  # at the fast one.
  for { set round 1 } { $round <= $::env(RDOQ_ECO_VT_ROUNDS) } { incr round } {
    set swaps [dict create]
    set outputs {}
    set count 0
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 \
                   -endpoint_path_count 1 -slack_max $::env(RDOQ_ECO_HOLD_MARGIN)]
      foreach path $paths {
        foreach point [lreverse [get_property $path points]] {
          set pin [get_property $point pin]
          if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" } {
            lappend outputs [list [get_full_name $pin] [get_property $path slack] $corner]
          }
        }
        lappend outputs {}
      }
      incr count [llength $paths]
      unset paths
    }
    # The outputs of each path, endpoint first, end with an empty entry
    set done 0
    foreach entry $outputs {
      if { $entry eq "" } {
        set done 0
        continue
      }
      if { $done } {
        continue
      }
      lassign $entry name slack corner
      set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
      set master [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
      if { [string match ICG* $master] || [string match *DFF* $master] || [string match SDF* $master] } {
        continue
      }
      if { [dict exists $swaps $cell] } {
        set done 1
        continue
      }
      if { [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} target] == 0 &&
           [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} target] == 0 } {
        continue
      }
      if { [llength [get_lib_cells */$target]] == 0 } {
        continue
      }
      set setup [find_timing_paths -path_delay max -scenes slow -through [get_pins $name] \
                   -group_path_count 1 -endpoint_path_count 1]
      if { [llength $setup] > 0 && [get_property [lindex $setup 0] slack] < $::env(RDOQ_ECO_VT_SETUP_KEEP) } {
        continue
      }
      dict set swaps $cell $target
      utl::info FLW 967 [format "%s: %s to %s for hold %.1f ps at the %s corner" $cell $master $target $slack $corner]
      set done 1
    }
    dict for {cell target} $swaps {
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$target] 0]
    }
    utl::info FLW 968 [format "VT hold round %d: %d paths below %s ps, %d cells swapped, hold WNS %.1f/%.1f ps" \
      $round $count $::env(RDOQ_ECO_HOLD_MARGIN) [dict size $swaps] \
      [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
    if { [dict size $swaps] == 0 } {
      break
    }
  }
} else {
  remove_fillers
  global_route -start_incremental
  source [file join [file dirname $eco_script] padding.tcl]
  log_cmd repair_timing -setup -setup_margin $::env(RDOQ_ECO_SETUP_MARGIN) -skip_last_gasp -verbose
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  log_cmd repair_timing -hold -hold_margin $::env(RDOQ_ECO_HOLD_MARGIN) -verbose
  set ::mend_margin $::env(RDOQ_ECO_HOLD_MARGIN)
  source [file join [file dirname $eco_script] hold_mend.tcl]
  unset ::mend_margin
}

# Worst slack at a pin over the corners given, or none without a path
proc pin_slack { pin delay corners } {
  set slack none
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -to $pin \
                    -group_path_count 1 -endpoint_path_count 1] {
      set path_slack [get_property $path slack]
      if { $slack eq "none" || $path_slack < $slack } {
        set slack $path_slack
      }
    }
  }
  return $slack
}

# Insert delay cells where hold is still short
# Each endpoint below RDOQ_ECO_INSERT_MARGIN at either corner gets the first of
# RDOQ_ECO_INSERT_CELLS in front of its pin. The cell steps up the list while hold
# stays short and setup at the slow corner keeps RDOQ_ECO_VT_SETUP_KEEP ps, and
# the largest one gets another in front of it, up to RDOQ_ECO_INSERT_CHAIN cells.
# The changed nets lose their routed parasitics until the final extraction, which
# made the routed hold 1 to 12 ps better than the timing that chose the cells
# (run eco-ins1).
set inserted {}
if { [lindex $eco_moves 1] eq "insert" } {
  set margin $::env(RDOQ_ECO_INSERT_MARGIN)
  set keep $::env(RDOQ_ECO_VT_SETUP_KEEP)
  set cells $::env(RDOQ_ECO_INSERT_CELLS)
  unset_dont_use [get_lib_cells [lmap cell $cells {string cat */ $cell}]]
  remove_fillers
  set short [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      dict set short [get_full_name [get_property $path endpoint]] 1
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {name unused} $short {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      utl::warn FLW 985 "$name is a port: no delay cell is inserted there"
      continue
    }
    set hold_before [pin_slack $pin min {slow fast}]
    set setup [pin_slack $pin max slow]
    if { $setup ne "none" && $setup < $keep } {
      utl::warn FLW 993 [format "%s: hold %.1f ps, but setup %.1f ps leaves no room for a delay cell" \
        $name $hold_before $setup]
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set chain {}
    set hold $hold_before
    set limited 0
    while { $hold < $margin && [llength $chain] < $::env(RDOQ_ECO_INSERT_CHAIN) && !$limited } {
      # insert_buffer appends a number to both names
      set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name eco_hold_ \
                    -net_name eco_hold_net_ -location $location]
      if { $buffer eq "" || $buffer eq "NULL" } {
        utl::error FLW 991 "ECO: insert_buffer made no cell in front of $name"
      }
      set next_setup [pin_slack $pin max slow]
      if { $next_setup ne "none" && $next_setup < $keep } {
        # Given no match, remove_buffers strips every buffer of the block
        remove_buffers $buffer
        break
      }
      set hold [pin_slack $pin min {slow fast}]
      set setup $next_setup
      set step 0
      while { $hold < $margin && $step + 1 < [llength $cells] } {
        replace_cell $buffer [lindex [get_lib_cells */[lindex $cells [expr {$step + 1}]]] 0]
        set next_setup [pin_slack $pin max slow]
        if { $next_setup ne "none" && $next_setup < $keep } {
          replace_cell $buffer [lindex [get_lib_cells */[lindex $cells $step]] 0]
          set limited 1
          break
        }
        incr step
        set hold [pin_slack $pin min {slow fast}]
        set setup $next_setup
      }
      lappend chain [lindex $cells $step]
    }
    if { [llength $chain] > 0 } {
      lappend inserted [list $name $hold_before $hold]
    }
    utl::info FLW 986 [format "%s: hold %.1f to %.1f ps, setup %s ps, cells %s" $name $hold_before $hold \
      [expr {$setup eq "none" ? "unconstrained" : [format %.1f $setup]}] $chain]
  }
  utl::info FLW 987 [format "Insertion: %d endpoints below %s ps, %d delay cells, hold WNS slow %.1f fast %.1f" \
    [dict size $short] $margin [llength [get_cells -quiet eco_hold_*]] \
    [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
}

# A swap between flavours of one cell (_R, _L, _SL) keeps its footprint
proc same_footprint { before after } {
  regsub {_ASAP7_75t_(R|L|SL)$} $before {} base_before
  regsub {_ASAP7_75t_(R|L|SL)$} $after {} base_after
  return [expr {$base_before eq $base_after}]
}

# Legalize only the new and resized cells
# Every other placed cell is locked through the legalization and released after it.
set locked {}
set swapped 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set changed [expr {![dict exists $masters_before $name] ||
    ![same_footprint [dict get $masters_before $name] $master]}]
  if { [dict exists $masters_before $name] && [dict get $masters_before $name] ne $master } {
    incr swapped
  }
  if { $changed } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set changed_nets [$net getName] $net
      }
    }
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { $eco_moves ne "vt" } {
  if { $eco_moves ne "all" } {
    source [file join [file dirname $eco_script] padding.tcl]
  }
  log_cmd detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 961 "ECO: $swapped cells changed master, [dict size $changed_nets] nets to route again"
if { $eco_moves eq "vt" && [dict size $changed_nets] > 0 } {
  utl::error FLW 965 "ECO: a swap changed a footprint in the vt mode"
}

# Remove the changed nets' wires
# They would hold the cells' former pin places.
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

if { [dict size $changed_nets] == 0 } {
  if { $eco_moves ne "vt" } {
    log_cmd filler_placement $::env(FILL_CELLS)
  }
  utl::info FLW 963 "ECO: nothing to route, the routed wires are kept"
} elseif { $eco_moves eq "all" } {
  log_cmd global_route -end_incremental
  # The router reroutes the whole block from its guides (trial d3x)
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  log_cmd detailed_route {*}$route_args
  log_cmd filler_placement $::env(FILL_CELLS)
} else {
  # Route the changed nets in a session of their own
  log_cmd filler_placement $::env(FILL_CELLS)

  route_mend changed_nets $::env(OBJECTS_DIR)/eco_route $::env(LOG_DIR)/7_eco $::env(REPORTS_DIR)/7_eco \
    $::env(RDOQ_ECO_DRC_ROUNDS) "" {}
}
global_connect
check_placement -verbose

# Count the nets with new wires
set rewired 0
set others {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net] } {
    incr rewired
    if { ![dict exists $changed_nets $name] } {
      lappend others $name
    }
  }
}
utl::info FLW 969 "ECO: $rewired nets have new wires, [llength $others] of them not changed by the ECO"
if { [llength $others] > 0 } {
  utl::error FLW 995 "ECO: the wires of [lindex $others 0] and others changed"
}

# Hand the database to the final report of the ECO variant
# It is written before the extraction, which drops the router's patches.
write_db $output/6_1_fill.odb
write_sdc -no_timestamp $output/6_1_fill.sdc

# Report the result on fresh parasitics, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/7_eco_after.spef
read_spef -corner slow $output/7_eco_after.spef
read_spef -corner fast $output/7_eco_after.spef
report_eco after
foreach entry $inserted {
  lassign $entry name hold_before hold_planned
  utl::info FLW 990 [format "%s: hold %.1f ps before, %.1f planned, %.1f slow and %.1f fast routed" \
    $name $hold_before $hold_planned [pin_slack [get_pins $name] min slow] [pin_slack [get_pins $name] min fast]]
}
