# Run as: openroad -exit -no_init scripts/meco_paths.tcl, with REPORT_DEF, REPORT_SPEF, REPORT_CORNER
# (SS for setup or FF for hold, one corner a session) and REPORT_SDC (default constraints/func.sdc).
# Reports the worst path into each register that the halt-on-error change touches, and the design's
# worst slack, on the flow's extraction.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeregfile_128x64}
set sdc_file [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]

foreach name {REPORT_DEF REPORT_SPEF REPORT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "meco_paths: $name is unset"
    exit 1
  }
}
set corner $::env(REPORT_CORNER)
set delay [dict get {SS max FF min} $corner]

# LIBRARIES
foreach threshold {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_2*]] 0]
  }
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(REPORT_SPEF)

# REGISTERS OF THE CHANGE
# The halt register stands on a spare flop, found as the one whose data input is no longer tied.
set endpoints {}
foreach pattern {{u_regs.enable$*} {u_regs.reg_rdata[2]$*}} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    puts stderr "meco_paths: [llength $cells] cells match $pattern"
    exit 1
  }
  lappend endpoints [get_full_name $cells]/D
}
foreach cell [get_cells spare_*_dff*] {
  set net [get_nets -of_objects [get_pins [get_full_name $cell]/D]]
  if {![string match spare_*_low [get_full_name $net]]} {
    lappend endpoints [get_full_name $cell]/D
  }
}

puts "MECO PATHS AT $corner ([expr {$delay eq "max" ? "setup" : "hold"}]), [file tail $::env(REPORT_DEF)]"
foreach pin $endpoints {
  set paths [find_timing_paths -path_delay $delay -to [get_pins $pin] -group_path_count 1]
  if {[llength $paths] == 0} {
    puts stderr "meco_paths: no path to $pin"
    exit 1
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "%-40s slack %8.1f ps  from %s" $pin [expr {[$path slack] * 1e12}] $start]
}
puts [format "worst slack of the design: %.1f ps" [sta::worst_slack -$delay]]
foreach pin $endpoints {
  report_checks -path_delay $delay -to [get_pins $pin] -fields {fanout cap slew} -digits 1
}
