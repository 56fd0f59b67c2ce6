# Scan flop swap

# scan_replace crashes on this platform, so the swap is done here in odb. Each
# DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. Both have QN only, so
# the function is unchanged with scan_en low. SI is looped to the flop's own QN
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 910 "No scan_en net"
}

# Swap flops
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    if { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}
puts "Scan swap: $swapped flops to SDFH"
foreach line $kept {
  puts "Scan swap: kept $line"
}

# Join clock gate test enables to scan_en
# Gates inferred in synthesis have SE on a tie cell, which is then left driving nothing.
set joined 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net ne "NULL" && [$net getName] eq [$scan_enable getName] } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if { $net eq "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
puts "Scan swap: $joined clock gate test enables joined to scan_en"
