set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
foreach threshold {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_SS_nldm_*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# DESIGN
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
report_wns -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 slvt 0 macros 0 physical 0 clock_gates 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
  } else {
    dict incr counts cells
    if {[string match SDFH* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
  }
}
puts "REPORT cells [dict get $counts cells] (flops [dict get $counts flops], clock gates [dict get $counts clock_gates]), macros [dict get $counts macros], taps and endcaps [dict get $counts physical]"
puts [format "REPORT SLVT %d cells, %.1f%%" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
report_design_area

# CONGESTION
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
