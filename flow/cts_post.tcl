# Clock tree completion and timing repair

# Report slack and skew at both corners
proc ::report_clock_stage { name } {
  set file $::env(REPORTS_DIR)/4_cts_$name.rpt
  set channel [open $file w]
  foreach corner {slow fast} {
    puts $channel "$corner setup WNS [format %.1f [worst_slack -corner $corner -max]]"
    puts $channel "$corner setup TNS [format %.1f [total_negative_slack -corner $corner -max]]"
    puts $channel "$corner hold WNS [format %.1f [worst_slack -corner $corner -min]]"
    puts $channel "$corner hold TNS [format %.1f [total_negative_slack -corner $corner -min]]"
  }
  close $channel
  sta::redirect_file_append_begin $file
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
  sta::redirect_file_end
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line [lrange $lines 0 7] {
    utl::info FLW 941 "$name: $line"
  }
}

# Find the leaf nets of a clock tree, with their drivers
# A leaf net drives at least one register. The walk passes buffers and inverters
# and stops at clock gates, so a gated branch is never chosen.
proc ::clock_leaf_nets { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [$iterm isOutputSignal] } {
        set driver $inst
        continue
      }
      if { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { ![string match ICG* $master_name] && ![[$inst getMaster] isBlock] } {
        incr registers
      }
    }
    if { $registers > 0 && $driver ne "NULL" } {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

source [file join [file dirname [info script]] clock_reach.tcl]

# Hang the macros' clock pins on the register tree
# Each macro gets a buffer of its own beside the leaf buffer that stands nearest
# to it, driven from that leaf buffer's input. The macro is then clocked with the
# registers around it, and their leaf net does not carry the macro's pin load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}
set count 0
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name net_name
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  if { !$found } {
    lassign [$inst getLocation] pin_x pin_y
  }
  set best ""
  set best_distance 0
  foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect [$block findNet [lindex $pin 1]]
    }
    utl::warn FLW 943 "$inst_name has no register tree near it and stays on its clock net"
    continue
  }
  # A leaf of the ungated tree can stand 50 um from a macro whose neighbours are
  # all gated. Driving the 25 fF pin over that wire left 84 to 90 ps of slew there
  # (run route-d3), so the buffer stands in the halo beside the pin and the long
  # wire carries only its input.
  set loads {}
  foreach pin $pins {
    lappend loads [$inst findITerm [lindex $pin 0]]
  }
  clock_buffer_add macro_clock $count $::env(RDOQ_MACRO_CLOCK_BUFFER) [expr {$pin_x - 3 * $dbu}] $pin_y \
    [[$best findITerm A] getNet] $loads
  utl::info FLW 942 [format "%s on a buffer beside %s, %.1f um away" $inst_name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
  incr count
}

# Registers far from their leaf buffer move to a nearer leaf of their branch
# (off at 0; a trial setting, run cts-reach1)
if { $::env(RDOQ_CLOCK_SINK_REACH) > 0 } {
  clock_reach_mend $::env(RDOQ_CLOCK_SINK_REACH)
}

# Read the constraints again with the tree built and the test controls free
# The flow holds scan_en and test_mode at 0 up to here. Freed, the shift paths get
# hold repair together with the functional ones.
set ::clock_tree_built 1
set ::test_controls_free 1
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(RDOQ_CTS_SDC)

# Leave the test controls out of setup repair
# They are static in the functional mode and change only at the 10 ns shift period,
# so a setup path from them at the core period is not real. The constraints of
# both modes time them properly at sign-off.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
source [file join [file dirname [info script]] balance.tcl]

# Size the clock drivers for slew
# Small gated branches and leaves with a distant register can pass the clock pin
# slew limit of 60 ps at the typical corner (47 pins in run route-d3). Each tree
# buffer whose loads see more than RDOQ_CLOCK_SLEW_TARGET at the slow corner takes
# the next larger size, for up to three rounds. With the clock reach mend on, a
# leaf buffer already at the largest size is split instead (flow/clock_reach.tcl).
# With RDOQ_CLOCK_SLEW_TREE at 1, the input pins of the tree's own buffers and
# clock gates count too: a BUFx8 that the gate advancing had given 23 loads
# reached 99 ps there on global-route parasitics (run grt-reach6), and the
# registers behind it were the block's latest.
proc ::clock_tree_input_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(BUF|HB|INV|CKINV|ICG)} $master_name] } {
      continue
    }
    set input [$inst findITerm [expr {[string match ICG* $master_name] ? "CLK" : "A"}]]
    if { $input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK" } {
      continue
    }
    if { [::clock_net_driver [$input getNet]] eq "NULL" } {
      continue
    }
    lappend pins [get_pins [$inst getName]/[[$input getMTerm] getName]]
  }
  return $pins
}
set clock_sizes $::env(RDOQ_CLOCK_SIZES)
for { set round 1 } { $round <= 3 } { incr round } {
  set drivers [dict create]
  set pins [all_registers -clock_pins]
  if { $::env(RDOQ_CLOCK_SLEW_TREE) } {
    set pins [concat $pins [clock_tree_input_pins]]
  }
  foreach pin $pins {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if { $slew <= $::env(RDOQ_CLOCK_SLEW_TARGET) } {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set index [lsearch $clock_sizes [[$inst getMaster] getName]]
    if { $index == [llength $clock_sizes] - 1 && $::env(RDOQ_CLOCK_SINK_REACH) > 0 } {
      # At the largest size, the leaf is split when the clock reach mend is on
      if { [clock_leaf_split [$inst getName]] ne "" } {
        incr resized
      }
      continue
    }
    if { $index < 0 || $index == [llength $clock_sizes] - 1 } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$index + 1}]]]
    incr resized
  }
  utl::info FLW 945 "Clock slew round $round: [dict size $drivers] drivers over the target, $resized resized"
  if { $resized == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Buffer the test controls
# Held constant until now, scan_en and test_mode still drive every scan flop and
# reset bypass from one unbuffered net each.
log_cmd repair_design -verbose
estimate_parasitics -placement
report_clock_stage tree
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
if { [info exists ::env(RDOQ_CTS_TREE_ONLY)] && $::env(RDOQ_CTS_TREE_ONLY) } {
  # Trials of the tree settings stop here, before timing repair
  utl::info FLW 944 "Tree only: stopped before timing repair"
  exit 0
}

# Repair setup, then hold at both corners
log_cmd repair_timing -setup -setup_margin $::env(RDOQ_SETUP_MARGIN) \
  -repair_tns $::env(RDOQ_REPAIR_TNS) -skip_last_gasp -verbose
# The platform bars every xp cell; its delay cells HB1xp67 to HB4xp67 are freed for
# hold repair, which otherwise strings two or three BUFx2 on a scan link.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
log_cmd repair_timing -hold -hold_margin $::env(RDOQ_HOLD_MARGIN) -verbose

# Legalize the repair with the padding in force
source [file join [file dirname [info script]] padding.tcl]
log_cmd detailed_placement
global_connect
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_stage repaired
