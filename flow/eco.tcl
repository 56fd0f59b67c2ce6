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

# Extract the routed parasitics for both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/7_eco_before.spef
read_spef -corner slow $output/7_eco_before.spef
read_spef -corner fast $output/7_eco_before.spef
report_eco before

# Record the cells before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup, then hold
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] padding.tcl]
# The ECO repairs to RDOQ_ECO_SETUP_MARGIN and RDOQ_ECO_HOLD_MARGIN on the routed
# parasitics, not to the earlier stages' margins, which exist to cover the
# estimates: a change of any cell costs a whole detailed route of the block.
log_cmd repair_timing -setup -setup_margin $::env(RDOQ_ECO_SETUP_MARGIN) -skip_last_gasp -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
log_cmd repair_timing -hold -hold_margin $::env(RDOQ_ECO_HOLD_MARGIN) -verbose
set ::mend_margin $::env(RDOQ_ECO_HOLD_MARGIN)
source [file join [file dirname [info script]] hold_mend.tcl]
unset ::mend_margin

# Legalize only the new and resized cells
# Every other placed cell is locked through the legalization and released after it.
set locked {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $masters_before $name] ||
    [dict get $masters_before $name] ne [[$inst getMaster] getName]}]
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
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 961 "ECO: [dict size $changed_nets] nets to route again"

# Route the changed nets again
# Their old wires would hold the cells' former pin places, so they are removed first.
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental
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
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Hand the database to the final report of the ECO variant
# It is written before the extraction, which drops the router's patches.
write_db $output/6_1_fill.odb
write_sdc -no_timestamp $output/6_1_fill.sdc

# Report the result on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/7_eco_after.spef
read_spef -corner slow $output/7_eco_after.spef
read_spef -corner fast $output/7_eco_after.spef
report_eco after
