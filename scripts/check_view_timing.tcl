set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeregfile_128x64}
set spef_file $::env(VIEW_SPEF)
set corner $::env(VIEW_CORNER)

# LIBRARIES
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set slow [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
    read_liberty [string map [list _SS_ _${corner}_] $slow]
  }
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}

# NETLIST AND PARASITICS
read_verilog $::env(VIEW_NETLIST)
link_design nectarine_cwb
read_spef $spef_file

# UNANNOTATED DRIVERS
# An output that drives no net or no load (an unused macro data bit, a spare adder output) needs no
# parasitics. Every other driver must have them in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "FAIL view_spef: [file tail $spef_file] gave no annotation report"
  exit 1
}

set missing {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$terminals > 1} {
    lappend missing $name
  }
}

set loose [expr {$unannotated - [llength $missing]}]
if {[llength $missing] || $partial} {
  puts "FAIL view_spef: [file tail $spef_file] leaves [llength $missing] loaded drivers without parasitics, $partial partly annotated"
  foreach name [lrange $missing 0 19] {
    puts "  $name"
  }
  exit 1
}
puts "PASS view_spef: [file tail $spef_file] annotates every loaded driver ($loose unloaded outputs have no parasitics)"

# CONSTRAINTS
# The mode's constraints must find every object and leave no port or clock open. Shift mode holds
# scan_en, so its functional endpoints are unconstrained there by design and are not counted.
if {[info exists ::env(VIEW_SDC)]} {
  set sdc_file $::env(VIEW_SDC)
  read_sdc $sdc_file
  sta::redirect_string_begin
  check_setup -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  if {[llength [all_clocks]] != 2 || $report ne ""} {
    puts "FAIL view_sdc: [file tail $sdc_file] at $corner, [llength [all_clocks]] clocks"
    puts $report
    exit 1
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "PASS view_sdc: %s at %s, worst setup %.1f ps, hold %.1f ps" [file tail $sdc_file] $corner $setup $hold]
}
