# Run as: openroad -exit -no_init flow/scripts/report_clock_tree.tcl, with REPORT_DEF and, for
# arrivals on extracted wires, REPORT_SPEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeregfile_128x64}

# LIBRARIES
foreach threshold {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_SS_nldm_2*]] 0]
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]
source $platform/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc late_arrival {pin_name} {
  set pin [get_pins $pin_name]
  sta::redirect_string_begin
  report_arrival -digits 1 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return $late
}

# Half perimeter of the box around a net's pins
proc net_length {net} {
  set box [$net getTermBBox]
  expr {([$box dx] + [$box dy]) / double($::dbu)}
}

# Clock cell driving a net, and the net on its clock input
proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

proc clock_input_net {inst} {
  set master [[$inst getMaster] getName]
  set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "" }
  return [$iterm getNet]
}

# CHAIN FROM EACH SINK TO THE PORT
# A chain lists the cells from the port down. The class tells what the sink is.
set chains [dict create]
set clk_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set class macro
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { lappend pins $iterm }
    }
    if {[llength $pins] == 0} continue
    set start [lindex $pins 0]
  } elseif {[string match ICG* $master]} {
    set class gate
    set start [$inst findITerm CLK]
  } elseif {[regexp {^(SDFH|DFF)} $master]} {
    set class flop
    set start [$inst findITerm CLK]
  } else {
    continue
  }
  set net [$start getNet]
  if {$net eq "NULL"} continue
  set chain {}
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne $clk_net} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} break
    set chain [linsert $chain 0 $driver]
    if {[string match ICG* [[$driver getMaster] getName]]} { set gated 1 }
    set net [clock_input_net $driver]
    if {$net eq ""} break
  }
  if {$net ne $clk_net} continue
  if {$class eq "flop" && $gated} { set class gated_flop }
  dict set chains $inst [list $class $chain]
}

# DEPTH BY SINK CLASS
# Levels count every buffer, inverter and gate between the port and the sink.
puts "CLOCK TREE [file tail $::env(REPORT_DEF)]"
puts [format "%-11s %6s %s" class sinks "levels: sinks"]
set by_class [dict create]
dict for {inst entry} $chains {
  lassign $entry class chain
  dict lappend by_class $class [llength $chain]
}
foreach class {flop gated_flop gate macro} {
  if {![dict exists $by_class $class]} continue
  set depths [dict get $by_class $class]
  set histogram [dict create]
  foreach depth [lsort -integer $depths] { dict incr histogram $depth }
  puts [format "%-11s %6d %s" $class [llength $depths] \
    [join [lmap {depth count} $histogram { format "%d:%d" $depth $count }] " "]]
}

# CELLS BY LEVEL
# A cell's level is its place on the chain from the port (1 is the root buffer). Fanout
# and span are those of the net it drives.
set level_cells [dict create]
dict for {inst entry} $chains {
  set level 0
  foreach cell [lindex $entry 1] {
    incr level
    dict set level_cells $level $cell 1
  }
}
puts [format "%-5s %6s %7s %8s %8s  %s" level cells fanout "span um" "max um" masters]
foreach level [lsort -integer [dict keys $level_cells]] {
  set cells [dict keys [dict get $level_cells $level]]
  set masters [dict create]
  set fanout 0
  set wire 0.0
  set longest 0.0
  foreach cell $cells {
    dict incr masters [string map {_ASAP7_75t_L "" _ASAP7_75t_SL "" _ASAP7_75t_R ""} [[$cell getMaster] getName]]
    set out [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]]
    set net [$out getNet]
    incr fanout [expr {[llength [$net getITerms]] - 1}]
    set length [net_length $net]
    set wire [expr {$wire + $length}]
    set longest [expr {max($longest, $length)}]
  }
  set count [llength $cells]
  set summary [lsort -integer -decreasing -stride 2 -index 1 [dict get $masters]]
  puts [format "%-5d %6d %7.1f %8.1f %8.1f  %s" $level $count [expr {$fanout / double($count)}] \
    [expr {$wire / $count}] $longest [join [lmap {master number} $summary { format "%s:%d" $master $number }] " "]]
}

# ONE CHAIN
# The chain to a named sink, or to the first plain flop at the greatest depth.
if {[info exists ::env(REPORT_SINK)]} {
  set sink [$block findInst $::env(REPORT_SINK)]
} else {
  set sink ""
  set deepest -1
  dict for {inst entry} $chains {
    lassign $entry class chain
    if {$class eq "flop" && [llength $chain] > $deepest} {
      set sink $inst
      set deepest [llength $chain]
    }
  }
}
puts "Chain to [$sink getName]"
puts [format "  %-40s %-18s %6s %8s %8s" cell master fanout "span um" "late ps"]
foreach cell [lindex [dict get $chains $sink] 1] {
  set master [[$cell getMaster] getName]
  set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
  set net [[$cell findITerm $output] getNet]
  puts [format "  %-40s %-18s %6d %8.1f %8s" [$cell getName] $master [expr {[llength [$net getITerms]] - 1}] \
    [net_length $net] [late_arrival "[$cell getName]/$output"]]
}
puts [format "  %-40s %-18s %6s %8s %8s" [$sink getName] [[$sink getMaster] getName] "" "" [late_arrival "[$sink getName]/CLK"]]
