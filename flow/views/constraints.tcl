# Stand-alone constraints of rdoq

# Load every timing corner
# The port budgets count from the register nearest the mean clock arrival over
# all loaded corners, so the reference pins hold at each of them.
set corners $::env(RDOQ_VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(RDOQ_VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RDOQ_VIEWS_ODB)
read_spef $::env(RDOQ_VIEWS_SPEF)

# Read the committed constraints as sign-off does, after the clock tree
set ::clock_tree_built 1
source $::env(RDOQ_VIEWS_MODE_SDC)

# Write them back with every port budget, pin list and derate resolved
# write_sdc also carries the committed setting that times through asynchronous
# clears (sta_preset_clear_arcs_enabled), on which the reset bounds end.
set output $::env(RDOQ_VIEWS_SDC)
write_sdc -no_timestamp -digits 4 $output.body
set channel [open $output w]
puts $channel "# rdoq $::env(RDOQ_VIEWS_MODE) mode, written from the final database"
puts $channel "set_units -time ps -capacitance fF"
set body [open $output.body]
puts -nonewline $channel [read $body]
close $body
file delete $output.body
close $channel
puts "views: wrote $output"
