# Run as: openroad -exit -no_init scripts/clock_report.tcl, with REPORT_DEF, REPORT_SDC (default
# constraints/func.sdc) and, for a routed layout, REPORT_SPEF_SLOW and REPORT_SPEF_FAST.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set def_file $::env(REPORT_DEF)
set sdc_file [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]
set macro_names {fakeram_256x128 fakeregfile_128x64}
set corners {slow fast}

# LIBRARIES
define_corners {*}$corners
# The fast views are those of the same release as the slow ones.
foreach threshold {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set slow [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_SS_nldm_2*]] 0]
    read_liberty -corner slow $slow
    read_liberty -corner fast [string map {_SS_ _FF_} $slow]
  }
}
foreach corner $corners {
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

# PARASITICS
if {[info exists ::env(REPORT_SPEF_SLOW)]} {
  read_spef -corner slow $::env(REPORT_SPEF_SLOW)
  read_spef -corner fast $::env(REPORT_SPEF_FAST)
  set wires "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# REGISTERS
# Every edge-triggered register of the clock, without macros and clock gates, as the port budgets count them.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $::macro_names} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend sinks $pin
  }
  return $sinks
}

# Midway between early and late, at the rising edge, as the port budgets take it.
proc arrival {pin corner clock} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Port registers: the data input comes from an input port, or the output reaches an output port.
set data_inputs [get_ports -quiet [lmap port [all_inputs -no_clocks] {
  expr {[get_name $port] in {scan_en rst_n ring_rst_n} ? [continue] : $port}
}]]
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[catch {$pin instance} cell] || [get_property $pin lib_pin_name] ne "D"} continue
  dict set port_registers [get_full_name $cell] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[catch {$pin instance} cell]} continue
  dict set port_registers [get_full_name $cell] 1
}

# LIMITS
# With REPORT_SKEW_LIMIT (ps), the core clock's spread of register arrivals is held to it at every
# corner, and its port registers' spread around the mean to REPORT_PORT_SPREAD_LIMIT (ps, the same
# limit unless set). A miss ends the run with an error.
set skew_limit [expr {[info exists ::env(REPORT_SKEW_LIMIT)] ? $::env(REPORT_SKEW_LIMIT) : ""}]
set port_limit [expr {[info exists ::env(REPORT_PORT_SPREAD_LIMIT)] ? $::env(REPORT_PORT_SPREAD_LIMIT) : $skew_limit}]
set misses 0

# REPORT
puts "CLOCK REPORT [file tail $def_file], [file tail $sdc_file], wires $wires"
puts [format "%-9s %-5s %7s %7s %7s %7s %7s %7s %7s %6s" clock corner sinks min mean max ports \
  port_lo port_hi spread]
foreach clock [lmap item [all_clocks] { get_name $item }] {
  set sinks [clock_sinks $clock]
  foreach corner $corners {
    set times {}
    set port_times {}
    foreach pin $sinks {
      set time [arrival $pin $corner $clock]
      lappend times $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend port_times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$port_times]
    set high [tcl::mathfunc::max {*}$port_times]
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts [format "%-9s %-5s %7d %7.1f %7.1f %7.1f %7d %7.1f %7.1f %6.1f" $clock $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $port_times] \
      [expr {$low - $mean}] [expr {$high - $mean}] $spread]
    if {$skew_limit ne "" && $clock eq "clk"} {
      set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      lappend limit_lines [list $corner $skew $spread]
    }
  }
}
puts "Times in ps: register clock-pin arrivals from the clock port; port_lo and port_hi are the port"
puts "registers' earliest and latest arrival against the clock's mean, spread the larger of the two."

if {$skew_limit ne ""} {
  if {![info exists limit_lines]} {
    puts "FAIL skew: no clk registers"
    exit 1
  }
  foreach line $limit_lines {
    lassign $line corner skew spread
    set verdict [expr {$skew <= $skew_limit && $spread <= $port_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr misses
    }
    puts [format "%s skew_%s: clk registers spread over %.1f ps (at most %s), port registers within %.1f ps of the mean (at most %s)" \
      $verdict $corner $skew $skew_limit $spread $port_limit]
  }
  if {$misses > 0} {
    exit 1
  }
}
