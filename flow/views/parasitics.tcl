# Parasitics of rdoq

read_db $::env(RDOQ_VIEWS_ODB)

# List the via resistances that extraction takes from the database
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "CUT" } {
    puts [format "views: %-3s %.2f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}

# Extract with the platform's rules
# ASAP7 has one set of extraction rules, so one process corner serves the slow,
# typical and fast timing corners, as in the flow's final report and in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RDOQ_VIEWS_RCX_RULES)
write_spef $::env(RDOQ_VIEWS_SPEF)
puts "views: wrote $::env(RDOQ_VIEWS_SPEF)"
