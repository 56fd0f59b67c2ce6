# Rule markers against the trunk wiring

source [file join [file dirname [file dirname [file normalize [info script]]]] eco_route.tcl]
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set work $::env(TRUNK_WORK)/clean
set tiles $::env(TRUNK_CHECK_TILES)
file mkdir $work

set trunk_nets [read_trunk_nets $::env(TRUNK_NETS) $block trunk_clean]
puts "trunk_clean: [dict size $trunk_nets] trunk nets"

# Check the whole die
# With the trunk wiring held as special wires, the held route left 130 corner
# markers between trunk and signal nets (run trunk-escape-1), and held as
# blockages, one corner and one end-of-line marker (run trunk-obs-1).
set start [clock seconds]
check_session $work {} $work/check_0.rpt $work/check_0.log $tiles
lassign [marker_nets $work/check_0.rpt $trunk_nets $block] markers neighbours
lassign [marker_nets $work/check_0.rpt $neighbours $block] unused unused gaps
puts "trunk_clean: [llength $markers] markers on trunk nets, [dict size $neighbours] signal nets in them,\
  [llength $gaps] corner gaps ([expr {[clock seconds] - $start}] s)"
foreach marker $markers {
  puts "trunk_clean: $marker"
}

# Route the signal nets in them again around the blocked gaps
if { [dict size $neighbours] > 0 } {
  set changed_nets [dict create]
  add_changed_nets changed_nets $neighbours
  set left [route_mend changed_nets $work $work/mend $work/mend $::env(TRUNK_CLEAN_ROUNDS) $tiles $gaps]
  if { [llength $left] > 0 } {
    puts "trunk_clean: FAIL, [llength $left] markers left on the rerouted nets"
    exit 1
  }
  puts "trunk_clean: [dict size $changed_nets] signal nets routed again, no marker left on them\
    ([expr {[clock seconds] - $start}] s)"
}
write_db $::env(TRUNK_OUTPUT)
puts "trunk_clean: wrote $::env(TRUNK_OUTPUT)"
