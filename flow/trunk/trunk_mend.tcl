# Trunk nets in markers between trunk nets, routed again on M5 and M6

# Reads the routed trunk database of the M5/M6 route (trunk nets alone, each
# with its escapes' M5 metal as block pins) and the markers of trunk_between.tcl.
# In each marker, a net whose escape metal touches the marker's box keeps its
# route; another net in it is routed again, in a route session of its own where
# every other net's wires and block pins are held as blockages, since the router
# judges corner spacing against blockages and not against another net's pins.
# A marker whose nets all touch it with their escapes cannot be mended here.
# Writes the database and its DEF again in place.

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

# Choose the nets to route again
set changed_nets [dict create]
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
  if { [llength $movable] == 0 } {
    utl::error FLW 936 "trunk_mend: $type on $layer at $box lies between escapes of [join $nets { and }] alone"
  }
  # One net is enough: the others stay and become blockages
  set name [lindex [lsort $movable] 0]
  puts "trunk_mend: $type on $layer at $box: route $name again, keep [join [lsearch -all -inline -not $nets $name] { and }]"
  dict set changed_nets $name [$block findNet $name]
}

# Route them with everything else held
add_changed_nets changed_nets {}
file delete -force $route_dir/wires.txt $route_dir/routed.def $route_dir/drc.rpt
write_def $route_dir/held.def
set stream [open $route_dir/nets.txt w]
foreach name [dict keys $changed_nets] {
  puts $stream [list $name]
}
close $stream
close [open $route_dir/blockages.txt w]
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
