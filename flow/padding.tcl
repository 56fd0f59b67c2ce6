# Placement padding

# Pad cells with six or more signal pins by one site on each side. The padding is
# set again before every legalization, since it is not kept in the database.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] ne "CORE" } {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins >= 6 } {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "Padding: [llength $padded_masters] masters with six or more signal pins padded by one site"
