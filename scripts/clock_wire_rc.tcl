# Run as: openroad -exit -no_init scripts/clock_wire_rc.tcl, with REPORT_DEF, REPORT_SPEF,
# REPORT_SDC (default constraints/func.sdc), LAYER_PARASITICS_FILE, the RC table that the layout
# reads (default the platform's), and REPORT_WORK, a folder for the clock nets' own SPEF files
# (default build/clock_rc). REPORT_CLOCK_WIRE holds the options of set_wire_rc -clock that price
# the clock wires (default "-layer M5", as the tree builder is set up).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeregfile_128x64}
set sdc_file [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]
set rc_file [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$platform/setRC.tcl"}]
set price_options [expr {[info exists ::env(REPORT_CLOCK_WIRE)] ? $::env(REPORT_CLOCK_WIRE) : "-layer M5"}]
set work_dir [expr {[info exists ::env(REPORT_WORK)] ? $::env(REPORT_WORK) : "build/clock_rc"}]

proc fail {message} {
  puts "FAIL clock_wire_rc: $message"
  exit 1
}

proc accumulate {name keys value} {
  upvar $name store
  dict set store {*}$keys [expr {([dict exists $store {*}$keys] ? [dict get $store {*}$keys] : 0) + $value}]
}

# Names are compared without escapes, which the DEF and the SPEF place differently.
proc plain {name} { string map {\\ ""} $name }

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

# PRICE OF A CLOCK WIRE
# The same two commands as the tree builder's set-up, read back from the estimator in SI units.
source $rc_file
if {[catch {set_wire_rc -clock {*}$price_options} message]} { fail "set_wire_rc -clock $price_options: $message" }
set price_resistance [expr {[est::wire_clk_resistance [sta::cmd_scene]] * 1e-6}]
set price_capacitance [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]
if {$price_resistance <= 0 || $price_capacitance <= 0} { fail "set_wire_rc -clock $price_options gives no RC" }

# TREE FROM THE PORT
# Nets are taken level by level through buffers, inverters and clock gates. Any other load is a
# sink: a register, a macro clock pin or other logic.
set clock [get_clocks -quiet clk]
if {$clock eq ""} { fail "the constraints define no clock clk" }
set source_ports [get_property $clock sources]
if {[llength $source_ports] != 1} { fail "clock clk has [llength $source_ports] sources" }
set port [$block findBTerm [get_full_name [lindex $source_ports 0]]]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "the layout has no net on the clk port" }

set net_level [dict create]
set net_sinks [dict create]
set other_sinks 0
set parent_net [dict create]
set input_pin [dict create]
set register_pins [dict create]
set frontier [list [$port getNet]]
set level 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    dict set net_level $net $level
    set registers 0
    set macros 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name] && $pin eq "A"} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        if {[$master isBlock]} {
          incr macros
        } elseif {[$master isSequential] || [regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
          incr registers
          dict lappend register_pins $net "[plain [$inst getName]]/$pin"
        } else {
          incr other_sinks
        }
        continue
      }
      set child [$output getNet]
      if {$child eq "NULL" || [dict exists $net_level $child]} continue
      dict set parent_net $child $net
      dict set input_pin $child "[plain [$inst getName]]/$pin"
      lappend next $child
    }
    dict set net_sinks $net [list $registers $macros]
  }
  set frontier $next
  incr level
}
set register_count 0
dict for {net sinks} $net_sinks { incr register_count [lindex $sinks 0] }
if {$register_count == 0} { fail "the clk tree reaches no register" }

# ROUTED WIRE BY LAYER
# Centre-line length of every routed segment by layer, and the number of vias.
proc routed_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] == 2} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict incr lengths via
    }
  }
  $decoder -delete
  return $lengths
}

set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set net_wire [dict create]
set net_length [dict create]
dict for {net level} $net_level {
  set lengths [routed_wire $net]
  set total 0
  foreach layer $layers {
    if {[dict exists $lengths $layer]} { incr total [dict get $lengths $layer] }
  }
  if {$total == 0} { fail "clock net [$net getName] at level $level has no routed wire in the DEF" }
  dict set net_wire $net $lengths
  dict set net_length $net [expr {$total / double($dbu)}]
}


# EXTRACTED NETS
# Coupling capacitance is taken to ground on this net's node, as the timer takes it.

set tree_nets [dict create]
set mapped_names [dict create]
dict for {net level} $net_level {
  dict set tree_nets [plain [$net getName]] $net
  dict set mapped_names [plain [$net getName]] 1
  foreach iterm [$net getITerms] {
    dict set mapped_names [plain [[$iterm getInst] getName]] 1
  }
}

set pin_caps [dict create]
proc pin_capacitance {master pin} {
  if {![dict exists $::pin_caps $master/$pin]} {
    set lib_pin [get_lib_pins -quiet */$master/$pin]
    if {$lib_pin eq ""} { fail "no Liberty pin $master/$pin" }
    dict set ::pin_caps $master/$pin [get_property [lindex $lib_pin 0] capacitance]
  }
  dict get $::pin_caps $master/$pin
}

set spef [open $::env(REPORT_SPEF)]
set names [dict create]
set spelled [dict create]
set header_lines {}
set extracted [dict create]
set resistance_unit 0
set capacitance_unit 0
set section header
set current ""
while {[gets $spef line] >= 0} {
  if {[string index $line 0] eq "*"} {
    set keyword [lindex [split $line] 0]
    if {$keyword eq "*D_NET"} {
      lassign [regexp -all -inline {\S+} $line] keyword token
      set name [expr {[dict exists $names $token] ? [dict get $names $token] : [plain $token]}]
      set current ""
      if {[dict exists $tree_nets $name]} {
        if {$resistance_unit == 0 || $capacitance_unit == 0} { fail "the SPEF gives no R_UNIT or C_UNIT" }
        set current [dict get $tree_nets $name]
        set prefix "$token:"
        set root ""
        set connections {}
        set resistors {}
        set node_caps [dict create]
        set load_caps [dict create]
        set load_names [dict create]
        set ground 0.0
        set coupling 0.0
      }
      set section net
      continue
    }
    switch -- $keyword {
      *NAME_MAP { set section names; continue }
      *DIVIDER - *DELIMITER - *BUS_DELIMITER {
        lappend header_lines $line
        continue
      }
      *C_UNIT - *R_UNIT {
        lassign [regexp -all -inline {\S+} $line] keyword scale unit
        set factors [dict create PF 1e3 FF 1.0 OHM 1.0 KOHM 1e3]
        if {![dict exists $factors [string toupper $unit]]} { fail "SPEF unit $keyword $scale $unit is not known" }
        set value [expr {$scale * [dict get $factors [string toupper $unit]]}]
        if {$keyword eq "*C_UNIT"} { set capacitance_unit $value } else { set resistance_unit $value }
        continue
      }
      *CONN - *CAP - *RES {
        if {$current ne ""} { set section $keyword }
        continue
      }
      *END {
        if {$current ne ""} {
          if {$root eq ""} { fail "net [$current getName] has no driver in the SPEF" }
          if {[llength $resistors] == 0} { fail "net [$current getName] has no resistor in the SPEF" }
          dict set extracted $current [dict create token $token root $root connections $connections \
            resistors $resistors node_caps $node_caps load_caps $load_caps load_names $load_names \
            ground $ground coupling $coupling resistance [tcl::mathop::+ {*}[lmap resistor $resistors { lindex $resistor 2 }]]]
          set current ""
        }
        continue
      }
    }
  }
  if {$section eq "names"} {
    if {[regexp {^(\*[0-9]+)\s+(\S+)} $line -> token name] && [dict exists $mapped_names [plain $name]]} {
      dict set names $token [plain $name]
      dict set spelled $token $name
    }
    continue
  }
  if {$current eq "" || $line eq ""} continue
  switch -- $section {
    *CONN {
      set fields [regexp -all -inline {\S+} $line]
      lassign $fields kind node direction
      lappend connections $line
      if {($kind eq "*I" && $direction eq "O") || ($kind eq "*P" && $direction eq "I")} {
        set root $node
        if {$kind eq "*P"} { set port_node $node }
      } elseif {$kind eq "*I"} {
        if {![regexp {^(.*):([^:]+)$} $node -> instance pin]} { fail "SPEF pin $node is not instance:pin" }
        set master [lindex $fields [expr {[lsearch $fields *D] + 1}]]
        dict set load_caps $node [pin_capacitance $master $pin]
        set instance [expr {[dict exists $names $instance] ? [dict get $names $instance] : [plain $instance]}]
        dict set load_names $node "$instance/$pin"
      }
    }
    *CAP {
      set fields [regexp -all -inline {\S+} $line]
      set value [expr {[lindex $fields end] * $capacitance_unit}]
      set node [lindex $fields 1]
      if {[llength $fields] == 3} {
        set ground [expr {$ground + $value}]
      } else {
        set coupling [expr {$coupling + $value}]
        if {![string match $prefix* $node] && ![dict exists $load_caps $node] && $node ne $root} { set node [lindex $fields 2] }
      }
      accumulate node_caps [list $node] $value
    }
    *RES {
      lassign [regexp -all -inline {\S+} $line] id from to value
      lappend resistors [list $from $to [expr {$value * $resistance_unit}]]
    }
  }
}
close $spef

set missing 0
dict for {net level} $net_level {
  if {![dict exists $extracted $net]} {
    if {$missing < 5} { puts "clock net [$net getName] at level $level is not in the SPEF" }
    incr missing
  }
}
if {$missing > 0} { fail "$missing of [dict size $net_level] clock nets are missing from the SPEF" }

# WIRE BY LEVEL
# A leaf net drives at least one register or macro clock pin. The nets above the leaves reach the
# registers only through further cells.
set groups [dict create]
dict for {net level} $net_level {
  lassign [dict get $net_sinks $net] registers macros
  set role [expr {$registers + $macros > 0 ? "leaf" : "upper"}]
  foreach group [list "level $level" all $role] {
    foreach key {resistance ground coupling} {
      accumulate groups [list $group $key] [dict get $extracted $net $key]
    }
    dict for {layer length} [dict get $net_wire $net] {
      accumulate groups [list $group $layer] $length
    }
    accumulate groups [list $group nets] 1
    accumulate groups [list $group leaves] [expr {$role eq "leaf"}]
  }
}

set used_layers {}
foreach layer $layers {
  if {[dict exists $groups all $layer] && [dict get $groups all $layer] > 0} { lappend used_layers $layer }
}

puts "CLOCK WIRE RC [file tail $::env(REPORT_DEF)]"
puts [format "price: set_wire_rc -clock %s after %s, %.2f ohm/um, %.4f fF/um" $price_options $rc_file $price_resistance $price_capacitance]
puts "layers in % of the group's routed length; R (every resistor, vias included) and C (ground and coupling) from [file tail $::env(REPORT_SPEF)]"
if {$other_sinks > 0} { puts "$other_sinks loads of the tree are neither tree cells, registers nor macros" }
set header [format "%-8s %5s %5s %9s" group nets leaf "length um"]
foreach layer $used_layers { append header [format " %5s" $layer] }
append header [format " %6s %8s %8s %5s %7s %7s %6s %6s" vias "R ohm" "C fF" "cpl%" "ohm/um" "fF/um" "R/pr" "C/pr"]
puts $header
set group_names [lmap level [lsort -integer -unique [dict values $net_level]] { format "level %d" $level }]
lappend group_names all leaf upper
foreach group $group_names {
  set data [dict get $groups $group]
  set length 0.0
  foreach layer $layers {
    if {[dict exists $data $layer]} { set length [expr {$length + [dict get $data $layer]}] }
  }
  set length [expr {$length / $dbu}]
  set capacitance [expr {[dict get $data ground] + [dict get $data coupling]}]
  set resistance [dict get $data resistance]
  if {$length <= 0 || $resistance <= 0 || $capacitance <= 0} { fail "group $group has no routed length, R or C" }
  set row [format "%-8s %5d %5d %9.1f" $group [dict get $data nets] [dict get $data leaves] $length]
  foreach layer $used_layers {
    set part [expr {[dict exists $data $layer] ? [dict get $data $layer] / double($dbu) : 0.0}]
    append row [format " %5.1f" [expr {100.0 * $part / $length}]]
  }
  append row [format " %6d %8.0f %8.1f %5.1f %7.2f %7.4f %6.3f %6.3f" \
    [expr {[dict exists $data via] ? [dict get $data via] : 0}] $resistance $capacitance \
    [expr {100.0 * [dict get $data coupling] / $capacitance}] [expr {$resistance / $length}] \
    [expr {$capacitance / $length}] [expr {$resistance / $length / $price_resistance}] \
    [expr {$capacitance / $length / $price_capacitance}]]
  puts $row
}

# ELMORE DELAY OF EACH NET
# From the driver to every load pin in ps, split into the part that the wire's own capacitance
# causes and the part that the load pins cause, so that the wire can be priced again by scaling.
proc net_elmore {root resistors node_caps load_caps} {
  set neighbours [dict create]
  foreach resistor $resistors {
    lassign $resistor from to value
    dict lappend neighbours $from [list $to $value]
    dict lappend neighbours $to [list $from $value]
  }
  set order [list $root]
  set parent [dict create $root {}]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    if {![dict exists $neighbours $node]} continue
    foreach edge [dict get $neighbours $node] {
      lassign $edge other value
      if {[dict exists $parent $other]} continue
      dict set parent $other [list $node $value]
      lappend order $other
    }
  }
  set wire_down [dict create]
  set pin_down [dict create]
  foreach node $order {
    dict set wire_down $node [expr {[dict exists $node_caps $node] ? [dict get $node_caps $node] : 0.0}]
    dict set pin_down $node [expr {[dict exists $load_caps $node] ? [dict get $load_caps $node] : 0.0}]
  }
  foreach node [lreverse [lrange $order 1 end]] {
    set up [lindex [dict get $parent $node] 0]
    dict set wire_down $up [expr {[dict get $wire_down $up] + [dict get $wire_down $node]}]
    dict set pin_down $up [expr {[dict get $pin_down $up] + [dict get $pin_down $node]}]
  }
  set wire_delay [dict create $root 0.0]
  set pin_delay [dict create $root 0.0]
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] up value
    dict set wire_delay $node [expr {[dict get $wire_delay $up] + $value * [dict get $wire_down $node] * 1e-3}]
    dict set pin_delay $node [expr {[dict get $pin_delay $up] + $value * [dict get $pin_down $node] * 1e-3}]
  }
  set delays [dict create]
  foreach node [dict keys $load_caps] {
    if {![dict exists $wire_delay $node]} { return [list {} 0] }
    dict set delays $node [list [dict get $wire_delay $node] [dict get $pin_delay $node]]
  }
  return [list $delays [expr {[llength $resistors] - [llength $order] + 1}]]
}

set looped 0
dict for {net data} $extracted {
  set wire_capacitance [expr {[dict get $data ground] + [dict get $data coupling]}]
  set resistance_scale [expr {$price_resistance * [dict get $net_length $net] / [dict get $data resistance]}]
  set capacitance_scale [expr {$price_capacitance * [dict get $net_length $net] / $wire_capacitance}]
  dict set extracted $net scales [list $resistance_scale $capacitance_scale]
  lassign [net_elmore [dict get $data root] [dict get $data resistors] [dict get $data node_caps] [dict get $data load_caps]] delays loops
  if {$delays eq {}} { fail "net [$net getName] has a load that no resistor reaches in the SPEF" }
  if {$loops > 0} { incr looped }
  set elmore [dict create]
  dict for {node delay} $delays {
    lassign $delay wire_part pin_part
    dict set elmore [dict get $data load_names $node] [list [expr {$wire_part + $pin_part}] \
      [expr {$resistance_scale * ($capacitance_scale * $wire_part + $pin_part)}]]
  }
  dict set extracted $net elmore $elmore
}

# CLOCK NETS AT BOTH PRICES
# The clock nets alone are written as extracted and as priced, and the design is timed on each.
# Every other net stays ideal, which leaves the clock arrivals as they are.
file mkdir $work_dir
proc write_clock_spef {path priced} {
  set handle [open $path w]
  puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[$::block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"clock_wire_rc\"\n*VERSION \"\""
  puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $handle [join $::header_lines \n]
  puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*NAME_MAP"
  dict for {token name} $::spelled { puts $handle "$token $name" }
  puts $handle "\n*PORTS\n$::port_node I\n"
  dict for {net data} $::extracted {
    lassign [expr {$priced ? [dict get $data scales] : {1.0 1.0}}] resistance_scale capacitance_scale
    set caps [dict get $data node_caps]
    set total [expr {[tcl::mathop::+ {*}[dict values $caps]] * $capacitance_scale}]
    puts $handle "*D_NET [dict get $data token] $total\n*CONN"
    puts $handle [join [dict get $data connections] \n]
    puts $handle "*CAP"
    set index 0
    dict for {node value} $caps { puts $handle "[incr index] $node [expr {$value * $capacitance_scale}]" }
    puts $handle "*RES"
    set index 0
    foreach resistor [dict get $data resistors] {
      lassign $resistor from to value
      puts $handle "[incr index] $from $to [expr {$value * $resistance_scale}]"
    }
    puts $handle "*END\n"
  }
  close $handle
}

proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set probe_pins [dict create]
dict for {net data} $extracted {
  dict for {node load} [dict get $data load_names] { dict set probe_pins $load 1 }
}
set arrivals [dict create]
foreach case {measured priced} {
  set path [file join $work_dir clock_nets_$case.spef]
  write_clock_spef $path [expr {$case eq "priced"}]
  if {[catch {read_spef $path} message]} { fail "cannot read $path: $message" }
  foreach load [dict keys $probe_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $load]]
    if {$pin eq ""} { fail "no pin $load in the timer" }
    dict set arrivals $case $load [clock_arrival $pin]
  }
}

# DELAY AT THE PRICE
# Each register's path from the port, level by level. A stage is the level's driver (the port's
# driving cell at level 0) and its net, up to the path's next load.
set level_sums [dict create]
set upper_elmore {}
set upper_timed {}
set leaf_elmore {}
set leaf_timed {}
set whole_timed {}
set whole_measured {}
set whole_priced {}
dict for {leaf pins} $register_pins {
  set path [list $leaf]
  while {[dict exists $parent_net [lindex $path 0]]} {
    set path [linsert $path 0 [dict get $parent_net [lindex $path 0]]]
  }
  foreach register $pins {
    set elmore_sum 0.0
    set previous {0.0 0.0}
    for {set i 0} {$i < [llength $path]} {incr i} {
      set net [lindex $path $i]
      set load [expr {$i + 1 < [llength $path] ? [dict get $input_pin [lindex $path [expr {$i + 1}]]] : $register}]
      lassign [dict get $extracted $net elmore $load] elmore_measured elmore_priced
      set timed [list [dict get $arrivals measured $load] [dict get $arrivals priced $load]]
      set stage_measured [expr {[lindex $timed 0] - [lindex $previous 0]}]
      set stage_priced [expr {[lindex $timed 1] - [lindex $previous 1]}]
      foreach {key value} [list count 1 elmore_measured $elmore_measured elmore_priced $elmore_priced \
                             stage_measured $stage_measured stage_priced $stage_priced] {
        accumulate level_sums [list $i $key] $value
      }
      if {$i + 1 < [llength $path]} {
        set elmore_sum [expr {$elmore_sum + $elmore_priced - $elmore_measured}]
        set previous $timed
      } else {
        lappend upper_elmore $elmore_sum
        lappend upper_timed [expr {[lindex $previous 1] - [lindex $previous 0]}]
        lappend leaf_elmore [expr {$elmore_priced - $elmore_measured}]
        lappend leaf_timed [expr {$stage_priced - $stage_measured}]
        lappend whole_timed [expr {[lindex $timed 1] - [lindex $timed 0]}]
        lappend whole_measured [lindex $timed 0]
        lappend whole_priced [lindex $timed 1]
      }
    }
  }
}

puts ""
puts "stages of the registers' paths in ps, mean over the registers through each level: the Elmore delay of the"
puts "level's wire, and the timed delay of its driver and wire, with the clock nets as extracted and at the price"
puts [format "%-8s %9s %8s %8s %8s %8s %8s %8s" level registers "Elmore" "priced" "diff" "timed" "priced" "diff"]
foreach i [lsort -integer [dict keys $level_sums]] {
  set data [dict get $level_sums $i]
  set count [dict get $data count]
  set row [format "level %-2d %9d" $i [expr {int($count)}]]
  foreach kind {elmore stage} {
    set measured [expr {[dict get $data ${kind}_measured] / $count}]
    set priced [expr {[dict get $data ${kind}_priced] / $count}]
    append row [format " %8.2f %8.2f %8.2f" $measured $priced [expr {$priced - $measured}]]
  }
  puts $row
}
proc spread {values} {
  set sorted [lsort -real $values]
  format "min %.1f, mean %.1f, max %.1f" [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}
puts "register arrivals, extracted: [spread $whole_measured] ps"
puts "register arrivals, at the price: [spread $whole_priced] ps"
puts "price minus extracted, per register (ps):"
puts "  nets above the leaf, Elmore of the wires: [spread $upper_elmore]"
puts "  nets above the leaf, timed to the leaf driver's input: [spread $upper_timed]"
puts "  leaf stage, Elmore of the wire: [spread $leaf_elmore]"
puts "  leaf stage, timed: [spread $leaf_timed]"
puts "  port to register, timed: [spread $whole_timed]"
if {$looped > 0} { puts "$looped nets have resistor loops; their Elmore delays are taken on a spanning tree" }
