# Clock tree preparation

source [file join [file dirname [info script]] padding.tcl]

# Take the macros' clock pins off the tree
# The tree builder would give the ten macros a tree of their own and clock them well
# ahead of the registers. Their pins go back onto the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} } {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 940 "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
