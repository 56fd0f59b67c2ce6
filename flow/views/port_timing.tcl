# Port timing of rdoq at one corner

set corner $::env(RDOQ_VIEWS_CORNER)
foreach library $::env(RDOQ_VIEWS_LIBS_$corner) {
  read_liberty $library
}
read_db $::env(RDOQ_VIEWS_ODB)
read_spef $::env(RDOQ_VIEWS_SPEF)

# Read the committed constraints without the port budgets, driver and load
# Each port is then timed from a zero delay on the clock that its budget names,
# with ideal edges at the ports, as a timing model sees them.
set ::clock_tree_built 1
set port_clocks {}
proc views_budget { args } {
  set at [lsearch -exact $args -clock]
  if { $at < 0 } {
    return
  }
  set clock [lindex $args [expr { $at + 1 }]]
  foreach port [get_ports [lindex $args end]] {
    dict set ::port_clocks [get_full_name $port] $clock
  }
}
foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
  rename $command views_real_$command
}
proc set_driving_cell { args } {}
proc set_load { args } {}
proc set_input_delay { args } { views_budget {*}$args }
proc set_output_delay { args } { views_budget {*}$args }
source $::env(RDOQ_VIEWS_MODE_SDC)
foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
  rename $command {}
  rename views_real_$command $command
}

# Leave the clock uncertainty to the SoC, as the model does
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

# Time each port from a zero delay on its own clock
set inputs $::env(RDOQ_VIEWS_INPUTS)
set outputs $::env(RDOQ_VIEWS_OUTPUTS)
foreach name [concat $inputs $outputs] {
  if { ![dict exists $port_clocks $name] } {
    utl::error FLW 970 "Port $name has no budget in $::env(RDOQ_VIEWS_MODE_SDC)"
  }
}
foreach name $inputs {
  set_input_delay 0 -clock [dict get $port_clocks $name] [get_ports $name]
}
foreach name $outputs {
  set_output_delay 0 -clock [dict get $port_clocks $name] [get_ports $name]
}
set_load $::env(RDOQ_VIEWS_LOAD) [get_ports $outputs]

set figures [open $::env(RDOQ_VIEWS_FIGURES) w]
puts $figures "# corner $corner load $::env(RDOQ_VIEWS_LOAD)"

proc picoseconds { seconds } {
  return [format %.3f [expr { $seconds * 1e12 }]]
}

# Find the worst path of one port on its own clock
proc worst { side options clock } {
  set found ""
  foreach end [sta::find_timing_paths -path_delay $side {*}$options -group_path_count 100 -endpoint_path_count 1] {
    if { [$end is_unconstrained] } {
      continue
    }
    set launch [get_property $end startpoint_clock]
    set target [$end target_clk]
    if { [$end is_path_delay] || $launch in {"" NULL} || $target in {"" NULL} } {
      continue
    }
    if { [get_name $launch] ne $clock || [get_name $target] ne $clock } {
      continue
    }
    if { $found eq "" || [$end slack] < [$found slack] } {
      set found $end
    }
  }
  return $found
}

# Measure setup and hold at the inputs and clock-to-output at the outputs
# Setup is the period less the slack, hold the negative slack, both against a
# zero input delay.
proc measure { label } {
  upvar figures figures inputs inputs outputs outputs port_clocks port_clocks
  foreach name $inputs {
    set clock [dict get $port_clocks $name]
    set period [[sta::find_clock $clock] period]
    foreach edge {rise fall} {
      foreach {side check} {max setup min hold} {
        set end [worst $side [list -${edge}_from [get_ports $name]] $clock]
        if { $end eq "" } {
          puts $figures "$label\t$name\t$check\t$edge\t$clock\t-\t-"
          continue
        }
        set value [expr { $check eq "setup" ? $period - [$end slack] : -[$end slack] }]
        puts $figures "$label\t$name\t$check\t$edge\t$clock\t[picoseconds $value]\t[get_full_name [$end pin]]"
      }
    }
  }
  foreach name $outputs {
    set clock [dict get $port_clocks $name]
    foreach edge {rise fall} {
      foreach {side check} {max clock_to_output_max min clock_to_output_min} {
        set end [worst $side [list -${edge}_to [get_ports $name]] $clock]
        if { $end eq "" } {
          puts $figures "$label\t$name\t$check\t$edge\t$clock\t-\t-"
          continue
        }
        puts $figures "$label\t$name\t$check\t$edge\t$clock\t[picoseconds [$end data_arrival_time]]\t[get_full_name [get_property $end startpoint]]"
      }
    }
  }
  puts "views: measured [llength $inputs] inputs and [llength $outputs] outputs, $label"
}

# Time with the committed derates, then without
# write_timing_model leaves the derates out, so the model is judged against the
# second set.
measure derated
foreach library_cell {fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$library_cell]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$library_cell]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
measure nominal
close $figures
puts "views: wrote $::env(RDOQ_VIEWS_FIGURES)"
