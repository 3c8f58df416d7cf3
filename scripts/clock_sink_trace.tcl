# Run as: openroad -exit -no_init scripts/clock_sink_trace.tcl, with REPORT_DEF, REPORT_SPEF,
# REPORT_SDC (default constraints/func.sdc) and, for the RC values of the kit update,
# LAYER_PARASITICS_FILE. REPORT_COUNT sets how many of the latest and earliest registers are traced
# (300 unless set), and REPORT_SINKS names a file for one line a register.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeregfile_128x64}
set sdc_file [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]
set rc_file [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$platform/setRC.tcl"}]
set count [expr {[info exists ::env(REPORT_COUNT)] ? $::env(REPORT_COUNT) : 300}]

proc fail {message} {
  puts stderr "clock_sink_trace: $message"
  exit 1
}

foreach name {REPORT_DEF REPORT_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is unset or not readable"
  }
}
foreach file [list $sdc_file $rc_file] {
  if {![file readable $file]} { fail "$file is not readable" }
}

# LIBRARIES AT SS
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
if {[catch {read_def $::env(REPORT_DEF)} message]} { fail "cannot read $::env(REPORT_DEF): $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} { fail "cannot read $sdc_file: $message" }
source $rc_file
if {[catch {read_spef $::env(REPORT_SPEF)} message]} { fail "cannot read $::env(REPORT_SPEF): $message" }

# REGIONS OF THE FLOORPLAN
# The data macros stand in one row in pairs, one pair to a slice. The bands lie north and south of
# the row, and the hub is the gap between the slices around the core's middle.
set macros_by_master [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend macros_by_master [[$inst getMaster] getName] $inst }
}
set data_macros {}
dict for {master insts} $macros_by_master {
  if {[llength $insts] > [llength $data_macros]} { set data_macros $insts }
}
if {[llength $data_macros] < 2} { fail "no row of data macros found" }
set row_low 1e9
set row_high -1e9
set spans {}
foreach inst $data_macros {
  set box [$inst getBBox]
  set row_low [expr {min($row_low, [$box yMin] / double($dbu))}]
  set row_high [expr {max($row_high, [$box yMax] / double($dbu))}]
  lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set spans [lsort -real -index 0 $spans]
set slices {}
foreach {first second} $spans {
  lappend slices [list [lindex $first 0] [lindex $second 1]]
}
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

proc region {x y} {
  global row_low row_high slices middle
  set band [expr {$y > $row_high ? "north" : ($y < $row_low ? "south" : "row")}]
  set index 0
  foreach slice $slices {
    if {$x >= [lindex $slice 0] - 1.0 && $x <= [lindex $slice 1] + 1.0} { return "$band slice$index" }
    incr index
  }
  return "$band hub"
}

# TREE ABOVE EACH REGISTER
proc clock_input_net {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "" }
  return [$iterm getNet]
}

proc output_pin {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}
}

set clock_name [expr {[info exists ::env(REPORT_CLOCK)] ? $::env(REPORT_CLOCK) : "clk"}]
set clock_port [$block findBTerm $clock_name]
if {$clock_port eq "NULL"} { fail "no port $clock_name" }
set clock_net [$clock_port getNet]

set sinks {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {$master in $macro_names || [string match ICG* $master]} continue
  lappend sinks $pin
}
if {[llength $sinks] == 0} { fail "no register sinks of $clock_name" }

set info [dict create]
set tree_cells [dict create]
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set chain {}
  while {$net ne "NULL" && $net ne "" && $net ne $clock_net && [llength $chain] < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set chain [linsert $chain 0 [$driver getInst]]
    set net [clock_input_net [$driver getInst]]
  }
  if {$net ne $clock_net} continue
  set gated 0
  set padding 0
  foreach cell $chain {
    if {![dict exists $tree_cells $cell]} { dict set tree_cells $cell [dict create] }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[string match BUF* $master] && $cell ne [lindex $chain 0]
              && [llength [[[$cell findITerm Y] getNet] getITerms]] == 2} {
      incr padding
    }
  }
  set kind [expr {$gated ? "gated" : ($padding > 0 ? "plain, padded" : "plain")}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set info $pin [dict create chain $chain level [llength $chain] kind $kind padding $padding \
    region [region $x $y] edge ""]
}
if {[dict size $info] == 0} { fail "no register sink reaches the port $clock_name through the tree" }

# PORT REGISTERS BY EDGE
set die [$block getDieArea]
proc port_edge {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list north [expr {[$die yMax] - $y}]] [list south [expr {$y - [$die yMin]}]] \
    [list east [expr {[$die xMax] - $x}]] [list west [expr {$x - [$die xMin]}]]]
  lindex [lsort -integer -index 1 $distances] 0 0
}

set inputs_by_edge [dict create]
set outputs_by_edge [dict create]
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] in {scan_en rst_n ring_rst_n}} continue
  dict lappend inputs_by_edge [port_edge [sta::sta_to_db_port $port]] $port
}
foreach port [all_outputs] {
  dict lappend outputs_by_edge [port_edge [sta::sta_to_db_port $port]] $port
}
set register_edge [dict create]
dict for {edge ports} $inputs_by_edge {
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    if {[catch {$pin instance} cell] || [get_property $pin lib_pin_name] ne "D"} continue
    dict set register_edge [get_full_name $cell] $edge
  }
}
dict for {edge ports} $outputs_by_edge {
  foreach pin [get_fanin -to $ports -startpoints_only -flat] {
    if {[catch {$pin instance} cell]} continue
    dict set register_edge [get_full_name $cell] $edge
  }
}
dict for {pin entry} $info {
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_edge $name]} { dict set info $pin edge [dict get $register_edge $name] }
}

# ARRIVALS
# Midway between early and late at the rising edge, as the port budgets take it. Tree cells are
# read at their outputs, so that each level's share can be told apart.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc read_arrivals {wires} {
  global info tree_cells
  dict for {pin entry} $info {
    dict set info $pin $wires [arrival $pin]
  }
  dict for {cell entry} $tree_cells {
    set pin [get_pins "[$cell getName]/[output_pin $cell]"]
    dict set tree_cells $cell $wires [arrival $pin]
  }
}

read_arrivals extracted
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M7
estimate_parasitics -placement
read_arrivals estimated

# SUMMARIES
proc mean {values} {
  if {[llength $values] == 0} { return 0.0 }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set all_extracted [lmap {pin entry} $info { dict get $entry extracted }]
set all_estimated [lmap {pin entry} $info { dict get $entry estimated }]
set clock_mean [mean $all_extracted]

proc summary_header {title} {
  puts ""
  puts $title
  puts [format "%-22s %6s %8s %8s %8s %8s %8s %8s" group sinks min mean max from_mean estimate ext-est]
}

proc summary_line {label pins} {
  global info clock_mean
  set extracted [lmap pin $pins { dict get $info $pin extracted }]
  set estimated [lmap pin $pins { dict get $info $pin estimated }]
  puts [format "%-22s %6d %8.1f %8.1f %8.1f %+8.1f %8.1f %+8.1f" $label [llength $pins] \
    [tcl::mathfunc::min {*}$extracted] [mean $extracted] [tcl::mathfunc::max {*}$extracted] \
    [expr {[mean $extracted] - $clock_mean}] [mean $estimated] [expr {[mean $extracted] - [mean $estimated]}]]
}

proc summary_by {key title pins} {
  global info
  set groups [dict create]
  foreach pin $pins { dict lappend groups [dict get $info $pin $key] $pin }
  summary_header $title
  foreach label [lsort -dictionary [dict keys $groups]] {
    summary_line $label [dict get $groups $label]
  }
}

puts "CLOCK SINK TRACE [file tail $::env(REPORT_DEF)], [file tail $sdc_file], clock $clock_name at SS"
puts [format "sinks %d, extracted %.1f to %.1f ps (skew %.1f, mean %.1f), estimated %.1f to %.1f ps (skew %.1f, mean %.1f)" \
  [dict size $info] [tcl::mathfunc::min {*}$all_extracted] [tcl::mathfunc::max {*}$all_extracted] \
  [expr {[tcl::mathfunc::max {*}$all_extracted] - [tcl::mathfunc::min {*}$all_extracted]}] $clock_mean \
  [tcl::mathfunc::min {*}$all_estimated] [tcl::mathfunc::max {*}$all_estimated] \
  [expr {[tcl::mathfunc::max {*}$all_estimated] - [tcl::mathfunc::min {*}$all_estimated]}] [mean $all_estimated]]

set pins [dict keys $info]
summary_by level "BY LEVEL" $pins
summary_by kind "BY BRANCH" $pins
summary_by region "BY REGION" $pins
set port_pins [lmap pin $pins { expr {[dict get $info $pin edge] ne "" ? $pin : [continue]} }]
summary_by edge "PORT REGISTERS BY EDGE" $port_pins

# LATEST AND EARLIEST REGISTERS
set ranked [lsort -real -decreasing -index 1 [lmap pin $pins { list $pin [dict get $info $pin extracted] }]]
set count [expr {min($count, [llength $ranked] / 2)}]
set latest [lmap item [lrange $ranked 0 [expr {$count - 1}]] { lindex $item 0 }]
set earliest [lmap item [lrange $ranked end-[expr {$count - 1}] end] { lindex $item 0 }]

proc shares {key pins} {
  global info
  set groups [dict create]
  foreach pin $pins { dict incr groups [dict get $info $pin $key] }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $groups]
  join [lmap {label number} $ranked { format "%s %d" $label $number }] ", "
}

foreach {title group} [list "LATEST $count" $latest "EARLIEST $count" $earliest] {
  puts ""
  puts $title
  summary_header "  all"
  summary_line "  all" $group
  foreach key {level kind region} {
    puts "  $key: [shares $key $group]"
  }
}

# EXTRACTED LESS ESTIMATED, LEVEL BY LEVEL
# A stage is the net into a tree cell and the cell itself, the leaf stage the net into the register.
proc stage_gaps {pins} {
  global info tree_cells
  set gaps [dict create]
  foreach pin $pins {
    set previous_extracted 0.0
    set previous_estimated 0.0
    set level 1
    foreach cell [dict get $info $pin chain] {
      set extracted [dict get $tree_cells $cell extracted]
      set estimated [dict get $tree_cells $cell estimated]
      dict lappend gaps $level [expr {($extracted - $previous_extracted) - ($estimated - $previous_estimated)}]
      set previous_extracted $extracted
      set previous_estimated $estimated
      incr level
    }
    dict lappend gaps leaf [expr {([dict get $info $pin extracted] - $previous_extracted) \
      - ([dict get $info $pin estimated] - $previous_estimated)}]
  }
  return $gaps
}

puts ""
puts "EXTRACTED LESS ESTIMATED BY STAGE (ps; stage n is the net into the cell at level n and that cell)"
set stage_groups [list all [stage_gaps $pins] latest [stage_gaps $latest] earliest [stage_gaps $earliest]]
set stages [lsort -dictionary [dict keys [dict get $stage_groups all]]]
puts [format "%-8s %s" stage [join [lmap {label gaps} $stage_groups { format "%9s" $label }] ""]]
foreach stage $stages {
  set line [format "%-8s" $stage]
  foreach {label gaps} $stage_groups {
    append line [format "%+9.1f" [expr {[dict exists $gaps $stage] ? [mean [dict get $gaps $stage]] : 0.0}]]
  }
  puts $line
}

# ROUTED LAYERS OF THE TREE
# Wire on each layer of the nets that the tree cells drive, for the chains of each group.
proc layer_lengths {net} {
  global dbu
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      dict incr lengths [[$shape cget -layer] getName] [$box getLength]
    }
  }
  dict map {layer length} $lengths { expr {$length / double($dbu)} }
}

proc value_or_zero {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}
}

set net_layers [dict create]
proc group_layers {pins part} {
  global info net_layers
  set seen [dict create]
  set totals [dict create]
  foreach pin $pins {
    set chain [dict get $info $pin chain]
    set cells [expr {$part eq "leaf" ? [lrange $chain end end] : [lrange $chain 0 end-1]}]
    foreach cell $cells {
      set net [[$cell findITerm [output_pin $cell]] getNet]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      if {![dict exists $net_layers $net]} { dict set net_layers $net [layer_lengths $net] }
      dict for {layer length} [dict get $net_layers $net] { dict set totals $layer [expr {[value_or_zero $totals $layer] + $length}] }
    }
  }
  list [dict size $seen] $totals
}

puts ""
puts "ROUTED WIRE OF THE TREE NETS (um, share on M5 to M7)"
set layers {M1 M2 M3 M4 M5 M6 M7}
puts [format "%-18s %5s %s %9s %6s" nets count [join [lmap layer $layers { format "%7s" $layer }] ""] total upper]
foreach {label group} [list all $pins latest $latest earliest $earliest] {
  foreach part {upper leaf} {
    lassign [group_layers $group $part] nets totals
    set total [tcl::mathop::+ 0.0 {*}[dict values $totals]]
    set upper [expr {[value_or_zero $totals M5] + [value_or_zero $totals M6] + [value_or_zero $totals M7]}]
    puts [format "%-18s %5d %s %9.0f %5.0f%%" "$label, $part" $nets \
      [join [lmap layer $layers { format "%7.0f" [value_or_zero $totals $layer] }] ""] $total \
      [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]]
  }
}

# ONE LINE A REGISTER
if {[info exists ::env(REPORT_SINKS)]} {
  set out [open $::env(REPORT_SINKS) w]
  puts $out "register level branch region edge extracted estimated"
  foreach pin $pins {
    set entry [dict get $info $pin]
    puts $out [format "%s %d %s %s %s %.2f %.2f" [get_full_name $pin] [dict get $entry level] \
      [string map {", " _} [dict get $entry kind]] [string map {" " _} [dict get $entry region]] \
      [expr {[dict get $entry edge] eq "" ? "-" : [dict get $entry edge]}] \
      [dict get $entry extracted] [dict get $entry estimated]]
  }
  close $out
}

# LATEST REGISTERS
puts ""
puts "TEN LATEST REGISTERS"
puts [format "%-52s %5s %-15s %-13s %8s %8s" register level branch region extracted estimate]
foreach pin [lrange $latest 0 9] {
  set entry [dict get $info $pin]
  puts [format "%-52s %5d %-15s %-13s %8.1f %8.1f" [get_full_name [$pin instance]] [dict get $entry level] \
    [dict get $entry kind] [dict get $entry region] [dict get $entry extracted] [dict get $entry estimated]]
}
puts "Times in ps at SS, midway between early and late: extracted from the SPEF, estimated from placement"
puts "with set_wire_rc -clock -layer M5. from_mean is against the mean of every register."
