# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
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
report_eco before

# Record the cells before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# RDOQ_ECO_MOVES = all repairs setup and hold with every move, legalizes the
# changes and routes their nets again. RDOQ_ECO_MOVES = vt repairs setup by
# swaps to SLVT and hold by swaps to slower flavours alone: the flavours of a cell share their footprint and
# pins, so the routed wires stay as they are and the router does not run.
set eco_moves $::env(RDOQ_ECO_MOVES)
if { $eco_moves eq "vt" } {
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
  # Hold below RDOQ_ECO_HOLD_MARGIN at the fast corner: the cell nearest the
  # endpoint whose output keeps RDOQ_ECO_VT_SETUP_KEEP ps of setup takes its next
  # slower flavour (SL to L, L to R).
  for { set round 1 } { $round <= $::env(RDOQ_ECO_VT_ROUNDS) } { incr round } {
    set swaps [dict create]
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
                 -endpoint_path_count 1 -slack_max $::env(RDOQ_ECO_HOLD_MARGIN)]
    set outputs {}
    foreach path $paths {
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" } {
          lappend outputs [list [get_full_name $pin] [get_property $path slack]]
        }
      }
      lappend outputs {}
    }
    set count [llength $paths]
    unset paths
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
      lassign $entry name slack
      set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
      set master [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
      if { [string match ICG* $master] || [string match *DFF* $master] || [string match SDF* $master] } {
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
      utl::info FLW 967 [format "%s: %s to %s for hold %.1f ps" $cell $master $target $slack]
      set done 1
    }
    dict for {cell target} $swaps {
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$target] 0]
    }
    utl::info FLW 968 [format "VT hold round %d: %d paths below %s ps, %d cells swapped, fast hold WNS %.1f" \
      $round $count $::env(RDOQ_ECO_HOLD_MARGIN) [dict size $swaps] [worst_slack -corner fast -min]]
    if { [dict size $swaps] == 0 } {
      break
    }
  }
} elseif { $eco_moves eq "all" } {
  remove_fillers
  global_route -start_incremental
  source [file join [file dirname [info script]] padding.tcl]
  log_cmd repair_timing -setup -setup_margin $::env(RDOQ_ECO_SETUP_MARGIN) -skip_last_gasp -verbose
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  log_cmd repair_timing -hold -hold_margin $::env(RDOQ_ECO_HOLD_MARGIN) -verbose
  set ::mend_margin $::env(RDOQ_ECO_HOLD_MARGIN)
  source [file join [file dirname [info script]] hold_mend.tcl]
  unset ::mend_margin
} else {
  utl::error FLW 964 "RDOQ_ECO_MOVES is $eco_moves: all or vt"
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
if { $eco_moves eq "all" } {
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

# Route the changed nets again
# Their old wires would hold the cells' former pin places, so they are removed first.
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
if { $eco_moves eq "all" } {
  log_cmd global_route -end_incremental
}
if { [dict size $changed_nets] > 0 } {
  # The router reroutes the whole block from its guides (trial d3x), so it runs
  # only where a net changed.
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  log_cmd detailed_route {*}$route_args
} else {
  utl::info FLW 963 "ECO: nothing to repair, the routed wires are kept"
}
if { $eco_moves eq "all" } {
  log_cmd filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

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
