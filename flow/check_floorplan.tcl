set script_dir [file dirname [file normalize [info script]]]
set failures 0

proc pass {name detail} {
  puts "PASS $name: $detail"
}

proc fail {name detail} {
  incr ::failures
  puts "FAIL $name: $detail"
}

proc require_file {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL inputs: $variable names no file"
    exit 1
  }
  return $::env($variable)
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# SETTINGS
# CHECK_DEF is the placed or routed DEF, CHECK_NETLIST the synthesized netlist, CHECK_CONFIG the flow settings.
set def_file [require_file CHECK_DEF]
set netlist_file [require_file CHECK_NETLIST]
if {![info exists ::env(CHECK_CONFIG)]} {
  set ::env(CHECK_CONFIG) [file join $script_dir config.mk]
}
set config_file [require_file CHECK_CONFIG]

# Settings are read in make's order, through the files that a configuration includes. A folder
# variable set from the file's own place (X_ROOT := $(abspath $(dir ...))) is resolved for that.
proc read_settings {file settings_name} {
  upvar $settings_name settings
  set folders [dict create]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[regexp {^\s*(\w+)\s*:=\s*\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)\s*$} $line -> folder]} {
      dict set folders $folder [file dirname [file normalize $file]]
    } elseif {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
      dict for {folder path} $folders {
        set included [string map [list "\$($folder)" $path] $included]
      }
      if {![file exists $included]} {
        puts "FAIL settings: $file includes $included, which does not exist"
        exit 1
      }
      read_settings $included settings
    } elseif {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
}

set settings [dict create]
read_settings $config_file settings
foreach name {CORE_UTILIZATION_TARGET MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SLICE_CHANNEL_WIDTH
  HUB_MIN_WIDTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    puts "FAIL settings: $name is not set in $config_file"
    exit 1
  }
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
source [file join $script_dir scripts macro_query.tcl]
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# OUTLINE
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 2.0) <= 0.01} {
  pass outline [format "core %.3f x %.3f um, ratio %.4f" $core_width $core_height $ratio]
} else {
  fail outline [format "core %.3f x %.3f um is not 2:1 (%.4f)" $core_width $core_height $ratio]
}

# The die is the outline that integration sees, so it must be 2:1 as well.
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set die_ratio [expr {$die_width / $die_height}]
if {abs($die_ratio - 2.0) <= 0.0001} {
  pass die_ratio [format "die %.3f x %.3f um, ratio %.4f" $die_width $die_height $die_ratio]
} else {
  fail die_ratio [format "die %.3f x %.3f um is not 2:1 (%.4f)" $die_width $die_height $die_ratio]
}

# The outline frozen in the settings
if {[dict exists $settings CORE_AREA] && [dict exists $settings DIE_AREA]} {
  set frozen_core [dict get $settings CORE_AREA]
  set frozen_die [dict get $settings DIE_AREA]
  set found_core [list $core_x0 $core_y0 $core_x1 $core_y1]
  set found_die [list $die_x0 $die_y0 $die_x1 $die_y1]
  set mismatch 0
  foreach want [concat $frozen_core $frozen_die] have [concat $found_core $found_die] {
    if {abs($want - $have) > 0.001} { set mismatch 1 }
  }
  if {$mismatch} {
    fail frozen_outline "core {$found_core} and die {$found_die} differ from the settings' {$frozen_core} and {$frozen_die}"
  } else {
    pass frozen_outline "core {$frozen_core}, die {$frozen_die} as set"
  }
} else {
  puts "INFO frozen_outline: the settings fix no outline, so the floorplan derives it"
}

# UTILIZATION AT THE FLOORPLAN
# The cells of the scan-inserted netlist and the macros, over the core. Each flop of the synthesized
# netlist counts as its scan twin, and each clock gate and scan chain brings one buffer.
set scan_buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_L]]
set synth_area [expr {[dict get $settings SCAN_CHAINS] * $scan_buffer_area}]
set unknown {}
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} {
    if {$cell eq "module"} continue
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $cell -> drive threshold]} {
      set cell "SDFH${drive}_ASAP7_75t_${threshold}"
    } elseif {[string match ICG* $cell]} {
      set synth_area [expr {$synth_area + $scan_buffer_area}]
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      dict set unknown $cell 1
      continue
    }
    set synth_area [expr {$synth_area + [master_area $master]}]
  }
}
close $handle
if {[dict size $unknown] > 0} {
  fail utilization "the netlist names cells without LEF: [dict keys $unknown]"
}
set target [dict get $settings CORE_UTILIZATION_TARGET]
set floorplan_utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
if {abs($floorplan_utilization - $target) <= 1.0} {
  pass utilization [format "%.2f%% at the floorplan (target %s%%)" $floorplan_utilization $target]
} else {
  fail utilization [format "%.2f%% at the floorplan, target %s%%" $floorplan_utilization $target]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set placed_area [expr {$placed_area + [master_area $master]}]
}
puts [format "INFO utilization of this layout: %.2f%%" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# MACROS
set macros [find_cwb_macros]
set data_macros [dict get $macros data]
set tag_macros [dict get $macros tag]
set all_macros [concat [dict values $data_macros] [dict values $tag_macros]]

set bad {}
dict for {key inst} $data_macros {
  lassign [split $key ,] quarter pair
  set expected [expr {$pair == 0 ? "R180" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    lappend bad "[$inst getName] [$inst getOrient] (expected $expected)"
  }
}
dict for {way inst} $tag_macros {
  set expected [expr {$way < 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    lappend bad "[$inst getName] [$inst getOrient] (expected $expected)"
  }
}
if {[llength $bad] == 0} {
  pass orientation "way pair 0 R180 and way pair 1 MX in every slice, tag ways 0-1 R0 and 2-3 MY"
} else {
  fail orientation [join $bad "; "]
}

set bad {}
foreach inst $all_macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
  lassign [inst_box_um $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend bad "[$inst getName] leaves the core"
  }
  foreach other $all_macros {
    if {$other eq $inst} continue
    lassign [inst_box_um $other] ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - 1e-6 && $ox0 < $x1 - 1e-6 && $y0 < $oy1 - 1e-6 && $oy0 < $y1 - 1e-6} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $bad] == 0} {
  pass macros "12 macros fixed inside the core, none overlapping"
} else {
  fail macros [join $bad "; "]
}

# MACRO ROW
set bad {}
set row_y [lindex [inst_box_um [dict get $data_macros 0,0]] 1]
dict for {key inst} $data_macros {
  if {abs([lindex [inst_box_um $inst] 1] - $row_y) > 1e-6} {
    lappend bad "[$inst getName] is off the row"
  }
}
set row_top [lindex [inst_box_um [dict get $data_macros 0,0]] 3]
# A configuration may move the row north by MACRO_ROW_SHIFT (um) from the core's centre.
set row_shift [expr {[dict exists $settings MACRO_ROW_SHIFT] ? [dict get $settings MACRO_ROW_SHIFT] : 0.0}]
set centre_offset [expr {($row_y + $row_top) / 2.0 - ($core_y0 + $core_y1) / 2.0 - $row_shift}]
if {abs($centre_offset) > 0.6} {
  lappend bad [format "row centre %.2f um off the core centre moved by %s um" $centre_offset $row_shift]
}
if {abs([lindex [inst_box_um [dict get $data_macros 0,0]] 0] - $core_x0) > 1e-6} {
  lappend bad "the west macro is not flush with the core edge"
}
if {abs([lindex [inst_box_um [dict get $data_macros 3,1]] 2] - $core_x1) > 1e-6} {
  lappend bad "the east macro is not flush with the core edge"
}
set channel [dict get $settings SLICE_CHANNEL_WIDTH]
foreach quarter {0 1 2 3} {
  set gap [expr {[lindex [inst_box_um [dict get $data_macros $quarter,1]] 0] - [lindex [inst_box_um [dict get $data_macros $quarter,0]] 2]}]
  if {abs($gap - $channel) > 0.5} {
    lappend bad [format "slice %d channel is %.2f um, not %s" $quarter $gap $channel]
  }
}
foreach {west east} {0,1 1,0 2,1 3,0} {
  if {[lindex [inst_box_um [dict get $data_macros $west]] 2] > [lindex [inst_box_um [dict get $data_macros $east]] 0] + 1e-6} {
    lappend bad "slices out of order at $west and $east"
  }
}
set hub_x0 [lindex [inst_box_um [dict get $data_macros 1,1]] 2]
set hub_x1 [lindex [inst_box_um [dict get $data_macros 2,0]] 0]
set hub_width [expr {$hub_x1 - $hub_x0}]
if {$hub_width < [dict get $settings HUB_MIN_WIDTH]} {
  lappend bad [format "hub %.2f um is below %s um" $hub_width [dict get $settings HUB_MIN_WIDTH]]
}
dict for {way inst} $tag_macros {
  lassign [inst_box_um $inst] x0 y0 x1 y1
  if {$x0 < $hub_x0 + $halo_x || $x1 > $hub_x1 - $halo_x || $y0 < $row_y || $y1 > $row_top} {
    lappend bad "tag macro [$inst getName] is outside the hub"
  }
}
if {[llength $bad] == 0} {
  pass macro_row [format "eight data macros in one row, channels %s um, hub %.2f um with the tag macros" $channel $hub_width]
} else {
  fail macro_row [join $bad "; "]
}

# KEEP-OUTS
# No row and no standard cell within the halo of a macro.
set halo_boxes {}
foreach inst $all_macros {
  lassign [inst_box_um $inst] x0 y0 x1 y1
  lappend halo_boxes [list [$inst getName] [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
proc in_halo {x0 y0 x1 y1} {
  foreach box $::halo_boxes {
    lassign $box name hx0 hy0 hx1 hy1
    if {$x0 < $hx1 - 1e-6 && $hx0 < $x1 - 1e-6 && $y0 < $hy1 - 1e-6 && $hy0 < $y1 - 1e-6} {
      return $name
    }
  }
  return ""
}
set bad {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set hit [in_halo [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {$hit ne ""} {
    lappend bad "row [$row getName] enters the halo of $hit"
  }
}
set cells_checked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  incr cells_checked
  lassign [inst_box_um $inst] x0 y0 x1 y1
  set hit [in_halo $x0 $y0 $x1 $y1]
  if {$hit ne ""} {
    lappend bad "[$inst getName] lies in the halo of $hit"
  }
}
if {[llength $bad] == 0} {
  pass keep_outs [format "halos of %s x %s um free of rows and of %d placed cells" $halo_x $halo_y $cells_checked]
} else {
  fail keep_outs "[llength $bad] intrusions, first: [join [lrange $bad 0 4] {; }]"
}

# ROWS
# Rows lie inside the core, every row piece has a tap, and each slice channel has rows.
set bad {}
set row_pieces 0
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
foreach row [$block getRows] {
  incr row_pieces
  set box [$row getBBox]
  if {[um [$box xMin]] < $core_x0 - 1e-6 || [um [$box xMax]] > $core_x1 + 1e-6 ||
      [um [$box yMin]] < $core_y0 - 1e-6 || [um [$box yMax]] > $core_y1 + 1e-6} {
    lappend bad "row [$row getName] leaves the core"
  }
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend bad "row [$row getName] has no tap"
  }
}
foreach quarter {0 1 2 3} {
  set x0 [lindex [inst_box_um [dict get $data_macros $quarter,0]] 2]
  set x1 [lindex [inst_box_um [dict get $data_macros $quarter,1]] 0]
  set rows_in_channel 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] >= $x0 && [um [$box xMax]] <= $x1 && [um [$box yMin]] >= $row_y && [um [$box yMax]] <= $row_top} {
      incr rows_in_channel
    }
  }
  if {$rows_in_channel == 0} {
    lappend bad "slice $quarter channel has no rows"
  }
}
if {[llength $bad] == 0} {
  pass rows "$row_pieces row pieces inside the core, each with a tap, rows in every channel"
} else {
  fail rows "[llength $bad] faults, first: [join [lrange $bad 0 4] {; }]"
}

# PINS
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set edge ""
  if {abs($y - $::die_y1) < 0.2} { set edge north }
  if {abs($y - $::die_y0) < 0.2} { set edge south }
  if {abs($x - $::die_x0) < 0.2} { set edge west }
  if {abs($x - $::die_x1) < 0.2} { set edge east }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  list $edge $x $y $layer
}

proc pin_edge_wanted {name} {
  switch -glob $name {
    eng_* { return south }
    link_* - snp_* { return north }
    ring_* { return west }
    clk - rst_n - scan_* { return east }
  }
  return ""
}

set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
set bad {}
set signal_pins 0
set places [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {[llength [$bterm getBPins]] == 0} {
    lappend bad "$name has no pin"
    continue
  }
  lassign [pin_place $bterm] edge x y layer
  dict set places $name [list $x $y]
  set wanted [pin_edge_wanted $name]
  if {$wanted eq "" || $edge ne $wanted} {
    lappend bad "$name on the $edge edge, wanted $wanted"
  }
  if {[[[$db getTech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend bad "$name on $layer, above $top_layer"
  }
}
proc bit_x {name} { lindex [dict get $::places $name] 0 }
proc bit_y {name} { lindex [dict get $::places $name] 1 }
for {set port 0} {$port < 8} {incr port} {
  set names [list "eng_valid\[$port\]" "eng_ready\[$port\]"]
  for {set bit [expr {48 * $port}]} {$bit < 48 * ($port + 1)} {incr bit} { lappend names "eng_addr\[$bit\]" }
  for {set bit [expr {128 * $port}]} {$bit < 128 * ($port + 1)} {incr bit} { lappend names "eng_record\[$bit\]" }
  set xs [lmap name $names { bit_x $name }]
  dict set port_span $port [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  if {$port > 0 && [lindex [dict get $port_span [expr {$port - 1}]] 1] >= [lindex [dict get $port_span $port] 0]} {
    lappend bad "engine port $port is not east of port [expr {$port - 1}]"
  }
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set x0 [lindex [inst_box_um [dict get $data_macros $quarter,0]] 0]
  set x1 [lindex [inst_box_um [dict get $data_macros $quarter,1]] 2]
  for {set bit [expr {128 * $quarter}]} {$bit < 128 * ($quarter + 1)} {incr bit} {
    foreach name [list "link_wdata\[$bit\]" "link_rdata\[$bit\]"] {
      set x [bit_x $name]
      if {$x < $x0 || $x > $x1} {
        lappend bad [format "%s at x %.2f is not above slice %d" $name $x $quarter]
      }
    }
  }
}
dict for {name place} $places {
  lassign $place x y
  if {[string match link_* $name] && ![regexp {^link_[wr]data\[} $name] || [string match snp_* $name]} {
    if {$x < $hub_x0 || $x > $hub_x1} {
      lappend bad [format "%s at x %.2f is not above the hub" $name $x]
    }
  }
  if {[string match ring_* $name] && $y > $row_y} {
    lappend bad [format "%s at y %.2f is not below the macro row" $name $y]
  }
}
if {[llength $bad] == 0} {
  pass pins "$signal_pins signal pins on their edges (engine south in port order, link and snoop north by slice and hub, ring west below the row, clock, reset and scan east), on $top_layer or below"
} else {
  fail pins "[llength $bad] faults, first: [join [lrange $bad 0 4] {; }]"
}

# ROUTING LAYERS
set bad {}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  lappend bad "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend bad "no $net_name net"
    continue
  }
  set layers [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      dict set layers [[$sbox getTechLayer] getName] 1
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend bad "$net_name has no straps on $layer"
    }
  }
  set pin_layers [dict create]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne "M9"} {
    lappend bad "$net_name pins on [dict keys $pin_layers], not M9 alone"
  }
}
# Signal wiring, where the DEF has any, stays on M7 and below.
set handle [open $def_file]
set in_nets 0
set high_segments 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*NETS\s+\d+} $line]} { set in_nets 1 }
  if {[regexp {^\s*END NETS} $line]} { set in_nets 0 }
  if {$in_nets && [regexp {\m(M8|M9)\M} $line]} { incr high_segments }
}
close $handle
if {$high_segments > 0} {
  lappend bad "$high_segments signal wire segments on M8 or M9"
}
if {[llength $bad] == 0} {
  pass routing_layers "signals on [dict get $settings MIN_ROUTING_LAYER] to M7, VDD and VSS straps on M8 and M9 with pins on M9"
} else {
  fail routing_layers [join $bad "; "]
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI pins, across any buffers, to its scan_out port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The next flop on a chain: an SI pin on the net, or behind buffers and inverters on it; or the
# scan_out port.
proc chain_next {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [list none ""]
}

set chain_count [dict get $settings SCAN_CHAINS]
set ring_chain [expr {$chain_count - 1}]
set bad {}
set lengths [dict create]
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend bad "scan_in\[$chain\] is missing"
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set ending ""
  while {1} {
    lassign [chain_next $net] kind object
    if {$kind eq "flop"} {
      if {[dict exists $seen [$object getName]]} {
        set ending "loop at [$object getName]"
        break
      }
      dict set seen [$object getName] $chain
      lappend flops $object
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        set ending "break after [$object getName]"
        break
      }
    } elseif {$kind eq "port"} {
      set ending $object
      break
    } else {
      set ending "break after [expr {[llength $flops] ? [[lindex $flops end] getName] : {scan_in}}]"
      break
    }
  }
  if {$ending ne "scan_out\[$chain\]"} {
    lappend bad "chain $chain ends at $ending"
  }
  dict set lengths $chain [llength $flops]
  if {[llength $flops] > 0 && [string match *stage1* [[lindex $flops end] getName]]} {
    lappend bad "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  set wanted_clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  foreach flop $flops {
    set port [clock_port [$flop findITerm CLK]]
    if {$port ne $wanted_clock} {
      lappend bad "chain $chain holds [$flop getName] on clock $port"
      break
    }
  }
}
# Spare flops stay off the chains until a fix uses them, and the spare check holds them.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend bad "[$inst getName] is no scan flop"
  }
}
if {[dict size $seen] != $scan_flops} {
  lappend bad "[expr {$scan_flops - [dict size $seen]}] scan flops are on no chain"
}
set core_lengths [lmap chain [lsearch -all -inline -not [dict keys $lengths] $ring_chain] { dict get $lengths $chain }]
if {[llength $core_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 1} {
    lappend bad "chains 0 to [expr {$ring_chain - 1}] differ by $spread flops"
  }
}
if {[llength $bad] == 0} {
  pass scan_chains "$chain_count chains of [join [dict values $lengths] /] flops, chain $ring_chain on ring_clk, $scan_flops scan flops"
} else {
  fail scan_chains "[llength $bad] faults, first: [join [lrange $bad 0 4] {; }]"
}

# SCAN ENABLE TREE
# Every SE pin of a scan flop hangs on a buffer tree from the scan_en port.
set frontier [list [[$block findBTerm scan_en] getNet]]
set reached 0
set widest 0
for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
  set next_frontier {}
  foreach net $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        incr loads
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_frontier [$output getNet]
          }
        }
      }
    }
    incr reached $loads
    set widest [expr {max($widest, $loads)}]
  }
  set frontier $next_frontier
}
if {$reached == $scan_flops && $widest <= 100} {
  pass scan_enable "all $reached SE pins behind a tree of $depth levels, at most $widest on one net"
} else {
  fail scan_enable "$reached of $scan_flops SE pins reached from scan_en, up to $widest on one net"
}

# SUPPLIES
# Every supply pin of every instance, macros and taps included, sits on VDD or VSS.
set unconnected {}
set supply_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set iterm [$inst findITerm [$mterm getName]]
    set net [expr {$iterm in {"" NULL} ? "NULL" : [$iterm getNet]}]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net in {"" NULL} || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[$mterm getName]"
    }
  }
}
if {$supply_pins == 0} {
  fail supplies "no supply pin found in the design"
} elseif {[llength $unconnected] == 0} {
  pass supplies "all $supply_pins supply pins on VDD or VSS"
} else {
  fail supplies "[llength $unconnected] supply pins not on their net, such as [lrange $unconnected 0 4]"
}

if {$failures > 0} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
