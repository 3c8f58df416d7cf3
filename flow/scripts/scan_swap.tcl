# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. The scan enable is joined
# here, the scan inputs when the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive threshold]} continue
  set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_${threshold}"]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swapped "$master_name -> [$scan_master getName]"
}

dict for {swap count} $swapped {
  puts "Scan swap: $count $swap"
}
set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$remaining > 0} {
  utl::error FLW 30 "$remaining flops have no scan twin"
}

# TEST ENABLE OF THE CLOCK GATES
# The clock gates are dont_touch, and a net that reaches one gets no buffers. Each gate's test enable
# therefore hangs behind a buffer of its own, so that scan_en can take a tree.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_index 0
foreach iterm [$scan_enable getITerms] {
  set gate [$iterm getInst]
  if {![$gate isDoNotTouch]} continue
  set gate_enable [odb::dbNet_create $block "scan_en_clock_gate_$gate_index"]
  set gate_buffer [odb::dbInst_create $block $buffer_master "scan_en_clock_gate_buffer_$gate_index"]
  $gate setDoNotTouch 0
  $iterm disconnect
  $iterm connect $gate_enable
  $gate setDoNotTouch 1
  [$gate_buffer findITerm A] connect $scan_enable
  [$gate_buffer findITerm Y] connect $gate_enable
  $gate_enable setDoNotTouch 1
  incr gate_index
}
puts "Scan enable: $gate_index clock gates behind their own buffers"
