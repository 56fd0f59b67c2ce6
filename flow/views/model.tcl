# Timing model of rdoq at one corner

# Load one corner alone
# With several corners in one session, every model takes the slow corner's
# clock-to-output.
set corner $::env(RDOQ_VIEWS_CORNER)
foreach library $::env(RDOQ_VIEWS_LIBS_$corner) {
  read_liberty $library
}
read_db $::env(RDOQ_VIEWS_ODB)
read_spef $::env(RDOQ_VIEWS_SPEF)

# Read the stand-alone constraints without the SoC's port driver and load
# write_timing_model adds the driving cell's delay into every arc and the load to
# every output table index, so both stay with the SoC's own constraints.
set dropped {}
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command { args } "dict incr ::dropped $command"
}
read_sdc $::env(RDOQ_VIEWS_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename views_$command $command
}
puts "views: left out of the model's constraints: $dropped"

# Write the model
set work $::env(RDOQ_VIEWS_WORK)
write_timing_model -library_name rdoq_$corner -cell_name rdoq $work/rdoq_$corner.lib

# Declare the supply pins as such
# The model lists VDD and VSS as signal inputs. They become pg_pins, with the
# corner's supply voltage, as in the cell libraries.
set channel [open $work/rdoq_$corner.lib]
set text [read $channel]
close $channel
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] } {
  utl::error FLW 960 "No nom_voltage in the model of $corner"
}
set block [ord::get_db_block]
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set level [expr { $type eq "POWER" ? $voltage : 0.0 }]
  set pg_type [expr { $type eq "POWER" ? "primary_power" : "primary_ground" }]
  append maps "  voltage_map ($name, $level);\n"
  set pattern "\n    pin\\(\"$name\"\\) \\{\[^\}\]*\\}"
  set replacement "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if { [regsub $pattern $text $replacement text] != 1 } {
    utl::error FLW 961 "Supply pin $name not found in the model of $corner"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text
set channel [open $::env(RDOQ_VIEWS_LIB) w]
puts -nonewline $channel $text
close $channel
puts "views: wrote $::env(RDOQ_VIEWS_LIB)"
