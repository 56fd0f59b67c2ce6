# Route mend of a routed database

source $::env(SCRIPTS_DIR)/util.tcl
set route_mend_script [file normalize [info script]]

# Peak memory of this process in MB
proc peak_memory {} {
  set peak unknown
  catch {
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $status] match peak
    close $status
    set peak [expr {$peak / 1024}]
  }
  return $peak
}

# Shapes of a net's wire as {layer x_min y_min x_max y_max}, each via as its boxes
proc wire_parts { wire } {
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set parts {}
  $walker begin $wire
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $shape] } {
      set box [$shape cget -shape]
      if { [$box isVia] } {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getVia]
        }
        foreach part [$via getBoxes] {
          lappend parts [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      } else {
        lappend parts [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $parts
}

# Check session
# The route mend runs this script again to check the rerouted nets, on a database
# of the patched block. It checks the box of each net's wires with 1 um around it,
# or with RDOQ_ECO_CHECK_TILES set to "columns rows", the whole die in that many
# tiles with 1 um of overlap. A single box over the whole die took 41 GB.
if { [env_var_exists_and_non_empty RDOQ_ECO_CHECK_REPORT] } {
  set route_dir $::env(RDOQ_ECO_ROUTE_DIR)
  read_db $route_dir/check.odb
  set block [ord::get_db_block]
  set margin [$block getDbUnitsPerMicron]
  set boxes {}
  if { [env_var_exists_and_non_empty RDOQ_ECO_CHECK_TILES] } {
    lassign $::env(RDOQ_ECO_CHECK_TILES) columns rows
    set die [$block getDieArea]
    set width [expr {([$die xMax] - [$die xMin] + $columns - 1) / $columns}]
    set height [expr {([$die yMax] - [$die yMin] + $rows - 1) / $rows}]
    for { set column 0 } { $column < $columns } { incr column } {
      for { set row 0 } { $row < $rows } { incr row } {
        set x [expr {[$die xMin] + $column * $width}]
        set y [expr {[$die yMin] + $row * $height}]
        lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      }
    }
  } else {
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set stream [open $route_dir/nets.txt]
    set names [read $stream]
    close $stream
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if { $wire eq "NULL" } {
        continue
      }
      set bounds {}
      $walker begin $wire
      while { [$walker getNextPath $path] } {
        while { [$walker getNextShape $shape] } {
          set box [$shape cget -shape]
          set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if { $bounds eq "" } {
            set bounds $corners
          }
          set bounds [list [expr {min([lindex $bounds 0], [lindex $corners 0])}] \
            [expr {min([lindex $bounds 1], [lindex $corners 1])}] \
            [expr {max([lindex $bounds 2], [lindex $corners 2])}] \
            [expr {max([lindex $bounds 3], [lindex $corners 3])}]]
        }
      }
      if { $bounds ne "" } {
        lappend boxes $bounds
      }
    }
  }
  set report [open $::env(RDOQ_ECO_CHECK_REPORT) w]
  foreach bounds $boxes {
    lassign $bounds x_min y_min x_max y_max
    drt::check_drc -box [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
      [expr {$x_max + $margin}] [expr {$y_max + $margin}]] -output_file $route_dir/check.rpt
    set stream [open $route_dir/check.rpt]
    puts -nonewline $report [read $stream]
    close $stream
  }
  close $report
  utl::info FLW 982 "Check session: [llength $boxes] boxes checked, peak memory [peak_memory] MB"
  exit
}

# Route session
# The route mend runs this script again in a second OpenROAD session, on a DEF
# of the patched block. There every net but the changed ones is held, with its
# wiring as routing blockages, so the detailed router keeps it as it is and
# routes the changed nets alone: 22 nets took 2.5 minutes and 7.5 GB with the
# wiring held as special wires (run eco-ins1). Restarted on the routed database
# itself, the router rerouted the whole block from its guides (trial d3x).
if { [env_var_exists_and_non_empty RDOQ_ECO_ROUTE_DIR] } {
  set route_dir $::env(RDOQ_ECO_ROUTE_DIR)
  set start [clock seconds]
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $route_dir/held.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set changed [dict create]
  set stream [open $route_dir/nets.txt]
  foreach name [read $stream] {
    dict set changed $name 1
  }
  close $stream

  # Hold the other nets as routing blockages
  # The router does not judge corner-to-corner spacing against special wires but
  # does against blockages: in run trunk-obs-1 the held route left 1 corner marker
  # against trunk wiring held as blockages, against 130 with the same wiring held
  # as special wires (run trunk-escape-1). Every other net becomes special without
  # wires, so the router leaves it and its pins alone, and its wires, vias and
  # patches become blockages on their layers.
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      foreach part [wire_parts $wire] {
        odb::dbObstruction_create $block [$tech findLayer [lindex $part 0]] {*}[lrange $part 1 end]
        incr boxes
      }
      odb::dbWire_destroy $wire
    }
    # With RDOQ_ECO_HOLD_PINS = 1 the held nets' block pins become blockages too.
    # The clock trunk route gives each trunk net its pin escapes as block pins, and
    # its route left a corner marker between one net's escape and another's trunk.
    if { [env_var_equals RDOQ_ECO_HOLD_PINS 1] } {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach pin_box [$bpin getBoxes] {
            odb::dbObstruction_create $block [$pin_box getTechLayer] [$pin_box xMin] [$pin_box yMin] \
              [$pin_box xMax] [$pin_box yMax]
            incr boxes
          }
        }
        odb::dbBTerm_destroy $bterm
      }
    }
    $net setSpecial
    incr held
  }

  # Hold their patches too
  # The path walk leaves out the router's patch rectangles, so they come from the DEF.
  set patch {(?:NEW|ROUTED|FIXED) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+)}
  append patch { (-?\d+) (-?\d+) \)\s*;?$}
  set stream [open $route_dir/held.def]
  set section ""
  set patches 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(END )?NETS\M} $line match end] } {
      set section [expr {$end eq "" ? "nets" : ""}]
      continue
    }
    if { $section ne "nets" } {
      continue
    }
    regexp {^\s*- (\S+)} $line match name
    if { [string first RECT $line] < 0 || [dict exists $changed $name] } {
      continue
    }
    if { ![regexp $patch [string trim $line] match layer x y x1 y1 x2 y2] } {
      utl::error FLW 983 "Route session: patch of $name not read: $line"
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    incr patches
  }
  close $stream
  utl::info FLW 980 [format "Route session: %d nets held as %d blockage shapes and %d patches, %d nets to route" \
    $held $boxes $patches [dict size $changed]]

  # Block the gaps of earlier corner markers
  # Clock nets are not routed again, so a corner marker that a check session found
  # between a rerouted net and a held clock net becomes a routing blockage of its
  # own gap.
  set blocked 0
  if { [file exists $route_dir/blockages.txt] } {
    set stream [open $route_dir/blockages.txt]
    foreach entry [read $stream] {
      lassign $entry layer x_min y_min x_max y_max
      odb::dbObstruction_create $block [$tech findLayer $layer] $x_min $y_min $x_max $y_max
      incr blocked
    }
    close $stream
  }
  utl::info FLW 931 "Route session: $blocked blockages over earlier corner markers"

  # Route the changed nets, on the layers of RDOQ_ECO_LAYERS where it is given
  if { [env_var_exists_and_non_empty RDOQ_ECO_LAYERS] } {
    set_routing_layers -signal $::env(RDOQ_ECO_LAYERS) -clock $::env(RDOQ_ECO_LAYERS)
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  log_cmd global_route -allow_congestion
  log_cmd detailed_route -output_drc $route_dir/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]

  # Count the violations on the routed nets
  # Others lie between held shapes and the blockages, which the database does not
  # keep, so the check session judges the copied wires instead.
  set stream [open $route_dir/drc.rpt]
  set own 0
  foreach {match sources} [regexp -all -inline {violation type: [^\n]+\n\s*srcs: ([^\n]*)} [read $stream]] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if { [regexp {^net:(.+)$} $source -> name] && [dict exists $changed $name] } {
        incr own
        break
      }
    }
  }
  close $stream

  # Hand the changed nets' DEF entries back
  # The wire decoder gives no patch rectangles in Tcl, so the wires go as DEF text.
  write_def $route_dir/routed.def
  set stream [open $route_dir/routed.def]
  set entries [open $route_dir/wires.txt w]
  set section ""
  set entry ""
  set found 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(END )?NETS\M} $line match end] } {
      set section [expr {$end eq "" ? "nets" : ""}]
      continue
    }
    if { $section ne "nets" } {
      continue
    }
    if { [regexp {^\s*- (\S+)} $line match name] } {
      set entry [expr {[dict exists $changed $name] ? $name : ""}]
      set text ""
    }
    if { $entry ne "" } {
      append text " " [string trim $line]
      if { [string match {*;} $text] } {
        puts $entries [list $entry $text]
        incr found
        set entry ""
      }
    }
  }
  close $stream
  close $entries
  if { $found != [dict size $changed] } {
    utl::error FLW 981 "Route session: $found of [dict size $changed] changed nets found in the routed DEF"
  }
  utl::info FLW 984 "Route session: [expr {[clock seconds] - $start}] s, peak memory [peak_memory] MB,\
    $violations violations, $own of them on the routed nets"
  if { $own != 0 } {
    utl::error FLW 996 "Route session: the changed nets' routing has $own violations"
  }
  exit
}

# Markers that touch a changed net
# A marker also names the held signal nets to route again with the changed ones.
# Clock nets stay held, so that the trunks keep their own routing: a corner
# marker against one gives the box of its gap instead, as a blockage for the
# next route session. Gives the markers, the held signal nets, the gaps, the
# boxes of all markers against held clock nets and the boxes of all markers
# against blockages, which name no net.
proc marker_nets { report changed_nets block } {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  set neighbours [dict create]
  set gaps {}
  set clocked {}
  set blocked {}
  foreach {match type sources x_min y_min x_max y_max layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $text] {
    # Keep the escapes in the names, as the database has them
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if { [regexp {^net:(.+)$} $source -> other] } {
        lappend nets $other
      }
    }
    set touched 0
    foreach other $nets {
      if { [dict exists $changed_nets $other] } {
        set touched 1
      }
    }
    if { !$touched } {
      continue
    }
    set box [lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
    set parties $nets
    if { [string first obstruction: $sources] >= 0 } {
      lappend blocked [list $layer {*}$box]
      lappend parties blockage
    }
    lappend markers "$type on $layer: [join $parties { and }]"
    foreach other $nets {
      set held [$block findNet $other]
      if { $held eq "NULL" || [dict exists $changed_nets $other] } {
        continue
      }
      if { [$held getSigType] ni {POWER GROUND CLOCK} } {
        dict set neighbours $other $held
        continue
      }
      lappend clocked [list $layer {*}$box]
      if { $type eq "Corner Spacing" } {
        # Widen the gap by 3 nm, so that the minimum spacing to the blockage
        # keeps the corner spacing to the held wire
        set bloat [expr {round(0.003 * $dbu)}]
        lappend gaps [list $layer [expr {round($x_min * $dbu) - $bloat}] [expr {round($y_min * $dbu) - $bloat}] \
          [expr {round($x_max * $dbu) + $bloat}] [expr {round($y_max * $dbu) + $bloat}]]
      }
    }
  }
  return [list [lsort -unique $markers] $neighbours [lsort -unique $gaps] $clocked $blocked]
}

# Held signal nets with wiring within a distance of boxes on their layers
# A route session holds the other nets as blockages, so its markers against them
# name no net; the patched block still has their wires.
proc nets_at { block boxes changed_nets distance } {
  set found [dict create]
  if { [llength $boxes] == 0 } {
    return $found
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} ||
         [dict exists $changed_nets [$net getName]] || [set wire [$net getWire]] eq "NULL" } {
      continue
    }
    set parts [wire_parts $wire]
    if { [llength [lindex [split_near $parts $boxes $distance] 0]] > 0 } {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# Split boxes into those within a distance of any of others on their layer and the rest
proc split_near { boxes others distance } {
  set near {}
  set far {}
  foreach box $boxes {
    lassign $box layer x_min y_min x_max y_max
    set found 0
    foreach other $others {
      lassign $other other_layer other_x_min other_y_min other_x_max other_y_max
      if { $other_layer eq $layer && $other_x_min - $x_max <= $distance && $x_min - $other_x_max <= $distance &&
           $other_y_min - $y_max <= $distance && $y_min - $other_y_max <= $distance } {
        set found 1
        break
      }
    }
    if { $found } {
      lappend near $box
    } else {
      lappend far $box
    }
  }
  return [list $near $far]
}

# Add nets to the changed ones and remove their wires
proc add_changed_nets { changed_name neighbours } {
  upvar $changed_name changed_nets
  dict for {name net} [dict merge $changed_nets $neighbours] {
    dict set changed_nets $name $net
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Copy the wires of a route session into the block
# The session's spacing rule stays behind. Its widths are the default ones, so
# its segments and the TAPER segments at the pins copy as default wiring.
proc copy_routed_wires { route_dir block } {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set stream [open $route_dir/wires.txt]
  set copied 0
  while { [gets $stream line] >= 0 } {
    lassign $line name text
    set net [$block findNet $name]
    if { ![regexp {\+ ((ROUTED|FIXED) .*)$} $text match wiring] } {
      utl::error FLW 994 "Route mend: the route session left $name without wires"
    }
    set tokens [regexp -all -inline {\S+} $wiring]
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set index 0
    set x 0
    set y 0
    while { $index < [llength $tokens] } {
      set token [lindex $tokens $index]
      incr index
      switch -- $token {
        ROUTED - FIXED - NEW {
          if { $token ne "NEW" } {
            set type $token
          }
          $encoder newPath [$tech findLayer [lindex $tokens $index]] $type
          incr index
        }
        ( {
          set point {}
          while { [set value [lindex $tokens $index]] ne ")" } {
            lappend point $value
            incr index
          }
          incr index
          if { [lindex $point 0] ne "*" } {
            set x [lindex $point 0]
          }
          if { [lindex $point 1] ne "*" } {
            set y [lindex $point 1]
          }
          $encoder addPoint $x $y {*}[lrange $point 2 end]
        }
        TAPER {
        }
        TAPERRULE {
          incr index
        }
        RECT {
          $encoder addRect {*}[lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
          incr index 6
        }
        ";" {
          break
        }
        default {
          set via [$tech findVia $token]
          if { $via ne "NULL" } {
            $encoder addTechVia $via
          } elseif { [set via [$block findVia $token]] ne "NULL" } {
            $encoder addVia $via
          } else {
            utl::error FLW 989 "Route mend: $name has wire token $token, which the copy does not read"
          }
        }
      }
    }
    $encoder end
    incr copied
  }
  close $stream
  return $copied
}

# Trunk nets of a name list, one a line, as a dict of name to net
proc read_trunk_nets { path block step } {
  set nets [dict create]
  set stream [open $path]
  foreach name [split [read $stream] \n] {
    if { $name eq "" } {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 933 "$step: trunk net $name is not in the database"
    }
    dict set nets $name $net
  }
  close $stream
  return $nets
}

# Write the inputs of a route session: the block's DEF, the nets to route and the blocked gaps
proc write_route_inputs { route_dir names gaps } {
  file delete -force $route_dir/wires.txt $route_dir/routed.def $route_dir/drc.rpt
  write_def $route_dir/held.def
  set stream [open $route_dir/nets.txt w]
  foreach name $names {
    puts $stream [list $name]
  }
  close $stream
  set stream [open $route_dir/blockages.txt w]
  foreach gap $gaps {
    puts $stream [list $gap]
  }
  close $stream
}

# Run a check session on the block as it stands
proc check_session { route_dir names report log tiles } {
  global route_mend_script
  write_db $route_dir/check.odb
  set stream [open $route_dir/nets.txt w]
  foreach name $names {
    puts $stream [list $name]
  }
  close $stream
  file delete -force $report
  set ::env(RDOQ_ECO_CHECK_REPORT) $report
  set ::env(RDOQ_ECO_ROUTE_DIR) $route_dir
  if { $tiles ne "" } {
    set ::env(RDOQ_ECO_CHECK_TILES) $tiles
  }
  set failed [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $route_mend_script > $log 2>@1}]
  unset -nocomplain ::env(RDOQ_ECO_CHECK_REPORT) ::env(RDOQ_ECO_ROUTE_DIR) ::env(RDOQ_ECO_CHECK_TILES)
  file delete -force $route_dir/check.odb
  if { $failed || ![file exists $report] } {
    utl::error FLW 932 "Route mend: the check session failed (log $log)"
  }
}

# Route the changed nets again until the rule check is clean
# Each round routes every changed net in a route session with the other nets
# held, copies the wires in and checks them in a check session. Held signal nets
# in a marker join the changed nets, and corner markers against clock nets
# become blockages. Gives the markers left after the last round.
proc route_mend { changed_name route_dir log_stem report_stem rounds tiles gaps } {
  upvar $changed_name changed_nets
  global route_mend_script
  set block [ord::get_db_block]
  set reach [$block getDbUnitsPerMicron]
  set free {}
  file mkdir $route_dir
  for { set round 1 } { 1 } { incr round } {
    write_route_inputs $route_dir [dict keys $changed_nets] $gaps
    set route_log ${log_stem}_route[expr {$round > 1 ? "_$round" : ""}].log
    utl::info FLW 988 "Route mend: route session on [dict size $changed_nets] nets with [llength $gaps]\
      blockages, log $route_log"
    set ::env(RDOQ_ECO_ROUTE_DIR) $route_dir
    set failed [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $route_mend_script > $route_log 2>@1}]
    unset ::env(RDOQ_ECO_ROUTE_DIR)
    if { [file exists $route_dir/drc.rpt] } {
      file copy -force $route_dir/drc.rpt [file rootname $route_log].rpt
    }
    set stream [open $route_log]
    foreach line [split [read $stream] \n] {
      if { [regexp {FLW-098[04]|FLW-0931|DRT-0267} $line] } {
        puts $line
      }
    }
    close $stream

    # Route the held nets in the session's own markers again with the changed ones
    # A delay cell can be placed under a held wire that then blocks its pin: in
    # run trunk-escape-1 the session left one short on M2 between a new delay
    # cell's net and a held signal net. The session holds the other nets as
    # blockages, so the held signal nets near a marker against a blockage are
    # found by their wires. A marker against a held clock net or a blockage frees
    # the blocked gaps within 1 um for good, since in run trunk-clean-1 two
    # signal nets shorted to trunk wires 0.14 um from their gaps in every round.
    if { $failed } {
      if { ![file exists $route_dir/drc.rpt] } {
        utl::error FLW 978 "Route mend: the route session failed without a rule report (log $route_log)"
      }
      lassign [marker_nets $route_dir/drc.rpt $changed_nets $block] markers neighbours unused clocked blocked
      set neighbours [dict merge $neighbours [nets_at $block $blocked $changed_nets [expr {$reach / 20}]]]
      lassign [split_near $gaps [concat $clocked $blocked] $reach] freed gaps
      foreach marker $markers {
        utl::info FLW 977 "Route mend: round $round, route session marker: $marker"
      }
      if { $round >= $rounds || ([dict size $neighbours] == 0 && [llength $freed] == 0) } {
        utl::error FLW 978 "Route mend: the route session left [llength $markers] markers that no held signal net\
          or blockage explains (log $route_log)"
      }
      utl::info FLW 977 "Route mend: round $round, [dict size $neighbours] held nets to route with the changed\
        ones, [llength $freed] gaps freed"
      set free [concat $free $freed]
      add_changed_nets changed_nets $neighbours
      continue
    }

    set copied [copy_routed_wires $route_dir $block]
    if { $copied != [dict size $changed_nets] } {
      utl::error FLW 992 "Route mend: $copied of [dict size $changed_nets] changed nets came back routed"
    }

    # Check the rerouted nets with the router's rule check
    # The session judges corner-to-corner spacing only between the nets that it
    # routes, not against the held wires, and run hr1 kept three M3 corner
    # spacing markers between its rerouted nets and held ones. The check runs in
    # a session of its own on the patched database, since the router's check
    # keeps the design that it first read for the whole session.
    set report ${report_stem}_drc_$round.rpt
    check_session $route_dir [dict keys $changed_nets] $report ${log_stem}_check_$round.log $tiles
    lassign [marker_nets $report $changed_nets $block] markers neighbours new_gaps
    lassign [split_near $new_gaps $free $reach] unused new_gaps
    set added [llength [lsort -unique [concat $gaps $new_gaps]]]
    set added [expr {$added - [llength $gaps]}]
    utl::info FLW 976 "Route mend: round $round, [llength $markers] rule markers on the rerouted nets,\
      [dict size $neighbours] held nets to route with them, $added new blockages"
    foreach marker $markers {
      utl::info FLW 976 "Route mend: $marker"
    }
    if { [llength $markers] == 0 } {
      return {}
    }
    if { $round >= $rounds || ([dict size $neighbours] == 0 && $added == 0) } {
      utl::warn FLW 979 "Route mend: [llength $markers] rule markers are left on the rerouted nets"
      return $markers
    }
    add_changed_nets changed_nets $neighbours
    set gaps [lsort -unique [concat $gaps $new_gaps]]
  }
}
