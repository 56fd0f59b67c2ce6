# Outline from the synthesized area

# Skip when the outline is fixed
if { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] } {
  puts "Outline fixed at die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum cell and macro area
# Every positive-edge flop is counted as the scan flop that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core
# Placement adds buffers, taps and the scan stitching, estimated by RDOQ_PLACE_GROWTH.
set utilization [expr {$::env(RDOQ_UTILIZATION) / 100.0}]
set aspect $::env(RDOQ_ASPECT)
set growth $::env(RDOQ_PLACE_GROWTH)
set placed_area [expr {$cell_area * (1.0 + $growth) + $macro_area}]
set core_target [expr {$placed_area / $utilization}]

# Solve (aspect * H - 2 * margin) * (H - 2 * margin) = core_target for the die height
set row_height 0.27
set site_width 0.054
set margin 1.35
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Round to whole rows and sites
set core_height [expr {$row_height * round(($die_height - 2 * $margin) / $row_height)}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$site_width * round($aspect * $die_height / $site_width)}]
set core_width [expr {$die_width - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set estimate [expr {100.0 * $placed_area / ($core_width * $core_height)}]

# Write the outline
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line [list \
  [format "cells_um2 %.1f" $cell_area] \
  [format "scan_flops %d" $flops] \
  [format "macros_um2 %.1f" $macro_area] \
  [format "growth %.3f" $growth] \
  [format "utilization_target_pct %.1f" [expr {100.0 * $utilization}]] \
  [format "utilization_estimate_pct %.2f" $estimate] \
  "DIE_AREA $::env(DIE_AREA)" \
  "CORE_AREA $::env(CORE_AREA)"] {
  puts "Outline: $line"
  puts $report $line
}
close $report
