# Checks on the placed database

# Load the database with the project's own constraints
# An object that a constraint names and that does not exist is reported by OpenSTA
# as "not found", which the make rule turns into a failure.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
puts "place-check: reading $::env(RDOQ_PLACE_CHECK_SDC)"
read_sdc $::env(RDOQ_PLACE_CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set problems 0

proc fail { message } {
  upvar problems problems
  puts "place-check: $message"
  incr problems
}

# Check timing setup
# Inputs without an input delay are left out: the reset inputs are bounded by
# set_max_delay alone, which is their whole constraint.
set setup_report $::env(REPORTS_DIR)/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $setup_report
set channel [open $setup_report]
set setup_lines [string trim [read $channel]]
close $channel
if { $setup_lines ne "" } {
  puts $setup_lines
  fail "check_setup reports unclocked registers, unconstrained endpoints or loops"
} else {
  puts "place-check: check_setup clean"
}

# Check placement legality
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
} else {
  puts "place-check: check_placement clean"
}

# Check macros
# Each lies inside the core, on the manufacturing grid, fixed, and clear of every other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro [$inst getName] leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "place-check: [llength $macros] macros checked"

# Check supplies
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    fail "check_power_grid $net_name: $message"
  } else {
    puts "place-check: check_power_grid $net_name clean"
  }
}

# Report timing at the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/3_place_check_paths.rpt

if { $problems > 0 } {
  puts "place-check: FAIL ($problems problems)"
  exit 1
}
puts "place-check: PASS"
