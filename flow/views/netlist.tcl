# Netlist views of rdoq

read_db $::env(RDOQ_VIEWS_ODB)
set block [ord::get_db_block]

# Find the cells without signal pins
# Taps, decaps and fill have supply pins only. They stay in the netlist with
# supplies, which describes the whole layout for LVS, and leave the plain one.
set physical {}
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [$inst getMaster]
}
dict for {master count} $counts {
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical [$master getName]
    puts [format "views: %-28s %7d instances, supply pins only" [$master getName] $count]
  }
}

# Write the netlists
write_verilog -remove_cells $physical $::env(RDOQ_VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(RDOQ_VIEWS_PG_NETLIST)
puts "views: wrote $::env(RDOQ_VIEWS_NETLIST) and $::env(RDOQ_VIEWS_PG_NETLIST)"
