# Floorplan of rdoq

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.27
set m4_pitch 0.048

proc to_dbu { value } {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_down { value pitch { origin 0.0 } } {
  return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

proc snap_up { value pitch { origin 0.0 } } {
  return [expr {$origin + $pitch * ceil(($value - $origin) / $pitch - 1e-6)}]
}

# Keep-out for the process monitor
# The routing blockages take the exact 12% by 10%. The placement blockage and the row
# cut extend to the next site and row boundary, so the supply rail of the row above
# stays clear of the blockages and keeps its vias.
set keepout_width [expr {0.12 * $die_width}]
set keepout_depth [expr {0.10 * $die_height}]
set routing_llx [expr {($die_width - $keepout_width) / 2.0}]
set routing_urx [expr {($die_width + $keepout_width) / 2.0}]
set keepout_llx [snap_down $routing_llx $site_width $core_llx]
set keepout_urx [snap_up $routing_urx $site_width $core_llx]
set keepout_lly 0.0
set keepout_ury [snap_up $keepout_depth $row_height $core_lly]

# Take one more row when the rail at that boundary would sit within half a row of the
# routing blockages, since the grid then cuts the rail and the cells above lose their ground.
if { $keepout_ury - $keepout_depth < 0.5 * $row_height } {
  set keepout_ury [expr {$keepout_ury + $row_height}]
}
puts [format "Keep-out: %.3f %.3f %.3f %.3f" $routing_llx $keepout_lly $routing_urx $keepout_depth]

set keepout [odb::dbBlockage_create $block [to_dbu $keepout_llx] [to_dbu $keepout_lly] \
  [to_dbu $keepout_urx] [to_dbu $keepout_ury]]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] [to_dbu $routing_llx] \
    [to_dbu $keepout_lly] [to_dbu $routing_urx] [to_dbu $keepout_depth]
}

# Cut rows at the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [to_dbu $keepout_lly] || [$box yMin] >= [to_dbu $keepout_ury] } {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set site_dbu [$site getWidth]
  set left_sites [expr {([to_dbu $keepout_llx] - $row_x) / $site_dbu}]
  set right_x [to_dbu $keepout_urx]
  set right_sites [expr {([$box xMax] - $right_x) / $site_dbu}]
  odb::dbRow_destroy $row
  if { $left_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_dbu
  }
  if { $right_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_dbu
  }
}

# Find macros by master
set sram_by_lane [dict create]
set regfiles {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name eq "fakeram_256x64" } {
    if { ![regexp {u_lane\W*(\d+)} [$inst getName] -> lane] } {
      utl::error FLW 901 "No lane in the name of [$inst getName]"
    }
    dict lappend sram_by_lane $lane $inst
  } elseif { $master_name eq "fakeregfile_64x64" } {
    lappend regfiles $inst
  }
}

proc by_name { a b } {
  return [string compare [$a getName] [$b getName]]
}

# Place one macro, R0, fixed
# Origins are on the site grid in x and on the M4 track pitch in y, which puts every
# macro pin on an M4 track.
proc place_fixed { inst x y } {
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.3f %.3f R0" [$inst getName] $x $y]
}

set halo 6.0
set soft_halos {}

# Place a row of macros from east to west, each with its halo on the west (pin) side
proc place_row { insts east_x y halo site_width core_llx } {
  upvar soft_halos soft_halos
  set x $east_x
  foreach inst $insts {
    set width [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set height [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set x [snap_down [expr {$x - $width}] $site_width $core_llx]
    place_fixed $inst $x $y
    lappend soft_halos [list [expr {$x - $halo}] $y $x [expr {$y + $height}]]
    set x [snap_down [expr {$x - $halo}] $site_width $core_llx]
  }
  return $x
}

set sram_width 16.72
set sram_height 42.0
set slot [expr {$sram_width + $halo + $site_width}]

# Lane 0 banks along the north edge, flush with the core's north-east corner
set north_y [snap_down [expr {$core_ury - $sram_height}] $m4_pitch]
set lane0 [lsort -command by_name [dict get $sram_by_lane 0]]
place_row $lane0 $core_urx $north_y $halo $site_width $core_llx
set lane0_bottom $north_y

# Lane 1 banks along the south edge, east of the keep-out, or split around it
set south_y [snap_up $core_lly $m4_pitch]
set lane1 [lsort -command by_name [dict get $sram_by_lane 1]]
set east_room [expr {$core_urx - $keepout_urx - $halo}]
if { [llength $lane1] * $slot <= $east_room } {
  place_row $lane1 $core_urx $south_y $halo $site_width $core_llx
} else {
  puts "Lane 1 banks do not fit east of the keep-out; two stand on each side"
  place_row [lrange $lane1 0 1] $core_urx $south_y $halo $site_width $core_llx
  place_row [lrange $lane1 2 3] $keepout_llx $south_y $halo $site_width $core_llx
}
set lane1_top [expr {$south_y + $sram_height}]

# Context store macros at the north edge under the bin feed
# Their top edges sit one track pitch short of the core edge to keep the pins on track.
set regfile_east [snap_down [expr {0.47 * $die_width}] $site_width $core_llx]
set regfile_height 28.0
set regfile_y [snap_down [expr {$core_ury - $regfile_height}] $m4_pitch]
place_row [lsort -command by_name $regfiles] $regfile_east $regfile_y $halo $site_width $core_llx

# Keep logic out of the pin-side halos
# Soft blockages stop global placement only, so hold buffers and taps may still go there.
foreach box $soft_halos {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [to_dbu [expr {max($x1, $core_llx)}]] [to_dbu $y1] \
    [to_dbu $x2] [to_dbu $y2]]
  $blockage setSoft
}

# Reserve M7 for the routing over the block
# Bands of 16 tracks in every 64, counted from the die's west edge.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_origin [expr {double([lindex [$m7_grid getGridX] 0]) / $dbu}]
set m7_pitch [expr {double([$m7 getPitchX]) / $dbu}]
set band_period [expr {64 * $m7_pitch}]
set bands 0
for { set start 0.0 } { $start < $die_width } { set start [expr {$start + $band_period}] } {
  set x1 [expr {max(0.0, $start + $m7_origin - $m7_pitch / 2.0)}]
  set x2 [expr {min($die_width, $start + $m7_origin + 15 * $m7_pitch + $m7_pitch / 2.0)}]
  odb::dbObstruction_create $block $m7 [to_dbu $x1] 0 [to_dbu $x2] [to_dbu $die_height]
  incr bands
}
puts "M7 bands: $bands of [format %.3f $band_period] um"

# Pins
# Each group is spread evenly over a stretch of its edge, in bit order, on tracks of
# the pin layer: M5 on the north and south edges, M4 on the west and east.
proc bits { name width { base 0 } } {
  set names {}
  for { set i [expr {$base + $width - 1}] } { $i >= $base } { incr i -1 } {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc place_group { names edge from to } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count)}]
  set index 0
  foreach name $names {
    if { [$block findBTerm $name] eq "NULL" } {
      utl::error FLW 902 "Port $name not found"
    }
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set x [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer M5 -location [list $x $height] -force_to_die_boundary
      }
      south {
        set x [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
      }
      west {
        set y [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
      }
      east {
        set y [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer M4 -location [list $width $y] -force_to_die_boundary
      }
    }
    incr index
  }
}

set lanes [dict size $sram_by_lane]
set half [expr {$die_height / 2.0}]

# Coefficient streams on the west edge, lane 0 on the north half
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set names [list "coef_valid\[$lane\]" "coef_ready\[$lane\]" {*}[bits coef_data 32 [expr {32 * $lane}]]]
  set from [expr {$lane == 0 ? 1.1 * $half : 0.1 * $half}]
  place_group $names west $from [expr {$from + 0.8 * $half}]
}

# Level and cost streams on the east edge, clear of the bank rows
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set names [list "lvl_valid\[$lane\]" "lvl_ready\[$lane\]" {*}[bits lvl_data 16 [expr {16 * $lane}]] \
    "cost_valid\[$lane\]" "cost_ready\[$lane\]" {*}[bits cost_data 48 [expr {48 * $lane}]]]
  if { $lane == 0 } {
    place_group $names east [expr {$half + 1.0}] [expr {$lane0_bottom - 2.0}]
  } else {
    place_group $names east [expr {$lane1_top + 2.0}] [expr {$half - 1.0}]
  }
}

# APB, resets and clocks on the north edge, bin feed over the context store
set apb [list {*}[bits paddr 12] psel penable pwrite {*}[bits pwdata 32] {*}[bits prdata 32] pready pslverr]
place_group $apb north [expr {0.06 * $die_width}] [expr {0.34 * $die_width}]
place_group {presetn pclk} north [expr {0.34 * $die_width}] [expr {0.36 * $die_width}]
place_group [list bin_valid {*}[bits bin_data 10]] north [expr {0.36 * $die_width}] [expr {0.47 * $die_width}]
place_group {rst_n} north [expr {0.48 * $die_width}] [expr {0.49 * $die_width}]
place_group {clk} north [expr {0.495 * $die_width}] [expr {0.505 * $die_width}]

# Test ports on the south edge, either side of the keep-out
set west_test [list test_mode scan_en {*}[bits scan_in 8]]
place_group $west_test south [expr {$keepout_llx - 0.12 * $die_width}] [expr {$keepout_llx - 1.0}]
place_group [bits scan_out 8] south [expr {$keepout_urx + 1.0}] [expr {$keepout_urx + 0.12 * $die_width}]

# Fail on a port left unplaced
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    if { [$pin getPlacementStatus] ne "NONE" } {
      set placed 1
    }
  }
  if { !$placed } {
    utl::error FLW 903 "Port [$bterm getName] has no place on the floorplan"
  }
}
