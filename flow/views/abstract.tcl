# Abstract of rdoq

read_db $::env(RDOQ_VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

proc microns { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]]
}

# Sort the flow's routing obstructions into the M7 bands and the keep-out
# A band runs the full height of the die on M7. The keep-out carries the same
# box on every signal layer. Any other obstruction has no place in the abstract.
set bands {}
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { $layer eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
    lappend bands $rect
  } elseif { $layer in $signal_layers } {
    dict lappend keepout_layers $rect $layer
  } else {
    utl::error FLW 950 "Routing obstruction on $layer at $rect is neither an M7 band nor the keep-out"
  }
}
if { [dict size $keepout_layers] != 1 } {
  utl::error FLW 951 "Expected one keep-out box on the signal layers, found [dict size $keepout_layers]"
}
set keepout [lindex [dict keys $keepout_layers] 0]
if { [lsort [dict get $keepout_layers $keepout]] ne [lsort $signal_layers] } {
  utl::error FLW 952 "The keep-out covers [dict get $keepout_layers $keepout], not $signal_layers"
}
if { [llength $bands] == 0 } {
  utl::error FLW 953 "No reserved M7 band among the routing obstructions"
}
puts "views: keep-out [lmap value $keepout { microns $value }] on $signal_layers"

# Widen each band to the spacing of the SoC's outer band tracks
# The flow's band box ends half a pitch outside the outer tracks. An obstruction
# edge there would stand closer to a wire on such a track than the M7 spacing,
# so the abstract opens the band by the difference on each side.
set m7 [$tech findLayer M7]
set margin [expr { [$m7 getSpacing] - ([$m7 getPitch] - [$m7 getWidth]) / 2 }]
set openings {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band x1 y1 x2 y2
  lappend openings [list [expr { max([$die xMin], $x1 - $margin) }] $y1 \
    [expr { min([$die xMax], $x2 + $margin) }] $y2]
}
puts "views: [llength $bands] M7 bands, opened [microns $margin] um beyond the flow's band boxes"

# Check that no block metal lies in the openings
# The abstract claims these areas empty, so wires, vias, pins and instances there
# would be hidden from the SoC.
set intruders {}
set inspected 0
proc note_shape { layer rect what } {
  upvar keepout keepout openings openings intruders intruders inspected inspected
  incr inspected
  if { [overlaps $rect $keepout] } {
    lappend intruders "$what on $layer in the keep-out"
  }
  if { $layer eq "M7" } {
    foreach opening $openings {
      if { [overlaps $rect $opening] } {
        lappend intruders "$what on M7 in the band at [microns [lindex $opening 0]] um"
        break
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [[$sbox getBlockVia] getTechVia]
        }
        set layers {}
        if { $via ne "NULL" } {
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        }
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        if { $layer in $signal_layers } {
          note_shape $layer $rect "supply of [$net getName]"
        }
      }
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { $layer eq "NULL" || [$layer getName] ni $signal_layers } {
            continue
          }
          note_shape [$layer getName] [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
            [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]] "wire of [$net getName]"
        }
      } elseif { [[$shape getTechLayer] getName] in $signal_layers } {
        note_shape [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] "wire of [$net getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer in $signal_layers } {
        note_shape $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "pin [$bterm getName]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  incr inspected
  set box [$inst getBBox]
  if { [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] } {
    lappend intruders "instance [$inst getName] in the keep-out"
  }
}
if { [llength $intruders] } {
  foreach line [lrange $intruders 0 9] {
    puts "views: $line"
  }
  utl::error FLW 954 "[llength $intruders] shapes of the block lie where the abstract leaves the SoC room"
}
puts "views: none of $inspected shapes and instances lies in the keep-out or the opened M7 bands"

# Cover an area less its openings with rectangles
# The die is cut into slabs at every opening's x edges. A slab's free y spans
# become rectangles, and equal spans of neighbouring slabs are merged.
proc cover { area holes } {
  lassign $area ax1 ay1 ax2 ay2
  set xs [list $ax1 $ax2]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    lappend xs [expr { max($ax1, min($ax2, $x1)) }] [expr { max($ax1, min($ax2, $x2)) }]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set running {}
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if { $x1 <= $xa && $x2 >= $xb } {
        lappend cuts [list [expr { max($ay1, $y1) }] [expr { min($ay2, $y2) }]]
      }
    }
    set spans {}
    set y $ay1
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut y1 y2
      if { $y1 > $y } {
        lappend spans [list $y $y1]
      }
      set y [expr { max($y, $y2) }]
    }
    if { $y < $ay2 } {
      lappend spans [list $y $ay2]
    }
    set next {}
    foreach span $spans {
      if { [dict exists $running $span] } {
        dict set next $span [dict get $running $span]
      } else {
        dict set next $span $xa
      }
    }
    dict for {span start} $running {
      if { ![dict exists $next $span] } {
        lappend rects [list $start [lindex $span 0] $xa [lindex $span 1]]
      }
    }
    set running $next
  }
  dict for {span start} $running {
    lappend rects [list $start [lindex $span 0] $ax2 [lindex $span 1]]
  }
  return $rects
}

# Write the tool's abstract for the outline and the pins
set work $::env(RDOQ_VIEWS_WORK)
write_abstract_lef -bloat_occupied_layers $work/rdoq_pins.lef

# Obstruct M1 to M6 but the keep-out, M7 but the keep-out and the bands, and M8
# M8 carries the supply mesh below the M9 pins, so the SoC routes nothing there.
set obstructions "  OBS\n"
set rect_count 0
foreach layer [concat $signal_layers M8] {
  set holes {}
  if { $layer in $signal_layers } {
    lappend holes $keepout
  }
  if { $layer eq "M7" } {
    lappend holes {*}$openings
  }
  append obstructions "    LAYER $layer ;\n"
  foreach rect [cover $die_rect $holes] {
    append obstructions "      RECT [join [lmap value $rect { microns $value }]] ;\n"
    incr rect_count
  }
}
append obstructions "  END\n"

# Replace the tool's obstructions with these
set channel [open $work/rdoq_pins.lef]
set text [read $channel]
close $channel
if { ![regexp -indices {\n  OBS\n.*?\n  END\n} $text span] } {
  utl::error FLW 955 "No OBS section in $work/rdoq_pins.lef"
}
lassign $span first last
set text "[string range $text 0 $first]$obstructions[string range $text [expr { $last + 1 }] end]"
set channel [open $::env(RDOQ_VIEWS_LEF) w]
puts -nonewline $channel $text
close $channel
puts "views: wrote $::env(RDOQ_VIEWS_LEF) with $rect_count obstruction rectangles on M1 to M8"
