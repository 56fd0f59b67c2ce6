# Trunk nets in markers between trunk nets, routed again on M5 and M6

# Reads the routed trunk database of the M5/M6 route (trunk nets alone, each
# with its escapes' M5 metal as block pins) and the markers of trunk_between.tcl.
# In each marker, a net whose escape metal touches the marker's box keeps its
# route; another net in it is routed again, in a route session of its own where
# every other net's wires and block pins are held as blockages, since the router
# judges corner spacing against blockages and not against another net's pins.
# A marker whose nets all touch it with their escapes lies between two M5
# stubs, which the escape step may place on beside tracks with their ends a
# little apart (a corner of 30 nm along the tracks in run signoff-r6, where the
# technology LEF's M5 corner spacing asks for 40 nm on the diagonal): the stub
# whose end faces the marker is cut back until that end lies TRUNK_STUB_GAP um
# from the other, where no other M5 metal of its net, escape or trunk, covers
# the cut part, and the escape table takes the shorter stub. Writes the
# database, its DEF and the escape table again in place.

source [file join [file dirname [file dirname [file normalize [info script]]]] eco_route.tcl]
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set route_dir $::env(TRUNK_WORK)
file mkdir $route_dir

# Whether a block pin of the net touches the box on the layer
proc escape_touches { net layer box } {
  lassign $box x_min y_min x_max y_max
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if { [[$pin_box getTechLayer] getName] eq $layer && [$pin_box xMin] <= $x_max && [$pin_box xMax] >= $x_min &&
             [$pin_box yMin] <= $y_max && [$pin_box yMax] >= $y_min } {
          return 1
        }
      }
    }
  }
  return 0
}

# Read the escape table: escape net, trunk net, cell, pin and stub box
set stubs {}
set stream [open $::env(TRUNK_ESCAPES)]
foreach line [split [string trim [read $stream]] \n] {
  # Fields as written, backslashes in net names kept
  set fields [regexp -all -inline {\S+} $line]
  if { [llength $fields] != 8 } {
    utl::error FLW 939 "trunk_mend: escape table line not read: $line"
  }
  lappend stubs $fields
}
close $stream
set gap [expr {round($::env(TRUNK_STUB_GAP) * [$block getDbUnitsPerMicron])}]

# The stub of the net that touches the box, with its end that faces it cut back
# so that the box's far side lies the gap away, or none if other M5 metal of the
# net covers the cut part or the box is no gap along the track
proc cut_stub { net box } {
  global stubs gap
  lassign $box x_min y_min x_max y_max
  foreach entry $stubs {
    lassign $entry escape name cell pin sx0 sy0 sx1 sy1
    if { $name ne [$net getName] || $sx0 > $x_max || $sx1 < $x_min || $sy0 > $y_max || $sy1 < $y_min } {
      continue
    }
    if { $sy1 <= $y_min } {
      set cut [list $sx0 [expr {$y_max - $gap}] $sx1 $sy1]
      set stub [list $sx0 $sy0 $sx1 [expr {$y_max - $gap}]]
    } elseif { $sy0 >= $y_max } {
      set cut [list $sx0 $sy0 $sx1 [expr {$y_min + $gap}]]
      set stub [list $sx0 [expr {$y_min + $gap}] $sx1 $sy1]
    } else {
      return {}
    }
    if { [lindex $stub 3] - [lindex $stub 1] < $sx1 - $sx0 } {
      return {}
    }
    # Other M5 metal of the net: its escapes' block pins and its trunk wiring
    set others {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          set corners [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
          if { [[$pin_box getTechLayer] getName] eq "M5" && $corners ne [list $sx0 $sy0 $sx1 $sy1] } {
            lappend others [list M5 {*}$corners]
          }
        }
      }
    }
    if { [$net getWire] ne "NULL" } {
      set others [concat $others [wire_parts [$net getWire]]]
    }
    lassign $cut cx0 cy0 cx1 cy1
    foreach other $others {
      lassign $other layer ox0 oy0 ox1 oy1
      if { $layer eq "M5" && $ox0 < $cx1 && $cx0 < $ox1 && $oy0 < $cy1 && $cy0 < $oy1 } {
        return {}
      }
    }
    return [list $escape $stub]
  }
  return {}
}

# Choose the nets to route again and the stubs to cut
set changed_nets [dict create]
set cuts [dict create]
set stream [open $::env(TRUNK_MARKERS)]
set markers [split [string trim [read $stream]] \n]
close $stream
foreach marker $markers {
  lassign $marker type layer box nets
  set movable {}
  foreach name $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 935 "trunk_mend: net $name of a marker is not in $::env(TRUNK_DB)"
    }
    if { ![escape_touches $net $layer $box] } {
      lappend movable $name
    }
  }
  if { [llength $movable] > 0 } {
    # One net is enough: the others stay and become blockages
    set name [lindex [lsort $movable] 0]
    puts "trunk_mend: $type on $layer at $box: route $name again, keep\
      [join [lsearch -all -exact -inline -not $nets $name] { and }]"
    dict set changed_nets $name [$block findNet $name]
    continue
  }
  set cut {}
  if { $layer eq "M5" } {
    foreach name [lsort $nets] {
      set cut [cut_stub [$block findNet $name] $box]
      if { $cut ne "" } {
        break
      }
    }
  }
  if { $cut eq "" } {
    utl::error FLW 936 "trunk_mend: $type on $layer at $box lies between escapes of [join $nets { and }] alone,\
      and no stub end there can be cut back"
  }
  puts "trunk_mend: $type on $layer at $box between stubs: cut the stub of $name, escape [lindex $cut 0],\
    to [lindex $cut 1]"
  dict set cuts {*}$cut
}

# Write the escape table with the cut stubs
if { [dict size $cuts] > 0 } {
  set stream [open $::env(TRUNK_ESCAPES) w]
  foreach entry $stubs {
    set escape [lindex $entry 0]
    if { [dict exists $cuts $escape] } {
      set entry [list {*}[lrange $entry 0 3] {*}[dict get $cuts $escape]]
    }
    puts $stream [join $entry " "]
  }
  close $stream
  puts "trunk_mend: [dict size $cuts] stubs cut back in $::env(TRUNK_ESCAPES)"
}
if { [dict size $changed_nets] == 0 } {
  exit
}

# Route them with everything else held
add_changed_nets changed_nets {}
write_route_inputs $route_dir [dict keys $changed_nets] {}
set log $route_dir/route.log
set ::env(RDOQ_ECO_ROUTE_DIR) $route_dir
set ::env(RDOQ_ECO_HOLD_PINS) 1
set ::env(RDOQ_ECO_LAYERS) $::env(TRUNK_LAYERS)
set failed [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $route_mend_script > $log 2>@1}]
unset ::env(RDOQ_ECO_ROUTE_DIR) ::env(RDOQ_ECO_HOLD_PINS) ::env(RDOQ_ECO_LAYERS)
set stream [open $log]
foreach line [split [read $stream] \n] {
  if { [regexp {FLW-098[04]|DRT-0267} $line] } {
    puts $line
  }
}
close $stream
if { $failed } {
  utl::error FLW 937 "trunk_mend: the route session failed, log $log"
}
set copied [copy_routed_wires $route_dir $block]
if { $copied != [dict size $changed_nets] } {
  utl::error FLW 938 "trunk_mend: $copied of [dict size $changed_nets] nets came back routed"
}
write_db $::env(TRUNK_DB)
write_def $::env(TRUNK_DEF)
puts "trunk_mend: [dict size $changed_nets] trunk nets routed again, wrote $::env(TRUNK_DB) and $::env(TRUNK_DEF)"
