# Rule markers between two trunk nets, on the joined trunk wiring

# The trunk route on M5 and M6 sees the escapes as block pins, and in run
# signoff-r5 it left a corner-spacing marker on M5 between one net's escape and
# another net's trunk, which sign-off reported. This step checks the whole die
# with only the trunk nets routed, before the other nets are routed around them,
# and lists each marker whose sources name two or more trunk nets, with the
# nets and the marker's box in database units.

source [file join [file dirname [file dirname [file normalize [info script]]]] eco_route.tcl]
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(TRUNK_WORK)
file mkdir $work

set trunk_nets [read_trunk_nets $::env(TRUNK_NETS) $block trunk_between]

set start [clock seconds]
set report $::env(TRUNK_REPORT)
check_session $work {} $report [file rootname $report]_check.log $::env(TRUNK_CHECK_TILES)
set stream [open $report]
set text [read $stream]
close $stream
set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set all 0
set between {}
foreach {match type sources x_min y_min x_max y_max layer} [regexp -all -inline $pattern $text] {
  incr all
  set nets {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if { [regexp {^net:(.+)$} $source -> name] && [dict exists $trunk_nets $name] } {
      lappend nets $name
    }
  }
  set nets [lsort -unique $nets]
  if { [llength $nets] < 2 } {
    continue
  }
  set box [lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
  lappend between [list $type $layer $box $nets]
  puts "trunk_between: $type on $layer at ($x_min, $y_min) - ($x_max, $y_max): [join $nets { and }]"
}
set expected [regexp -all {violation type:} $text]
if { $all != $expected } {
  utl::error FLW 934 "trunk_between: $all of $expected markers in $report read"
}
set stream [open $::env(TRUNK_MARKERS) w]
foreach entry $between {
  puts $stream [list {*}$entry]
}
close $stream
puts "trunk_between: $all markers, [llength $between] of them between trunk nets\
  ([expr {[clock seconds] - $start}] s)"
