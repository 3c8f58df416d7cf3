source [file join [file dirname [info script]] .. flow scripts cts_prepare.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# REGIONS
# The data macros stand in one row in pairs, one pair to a slice. Each column (a slice or the hub)
# has three regions: the north band, the row and the south band.
set macros_by_master [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend macros_by_master [[$inst getMaster] getName] $inst }
}
set data_macros {}
dict for {master insts} $macros_by_master {
  if {[llength $insts] > [llength $data_macros]} { set data_macros $insts }
}
set ::row_low 1e12
set ::row_high -1e12
set spans {}
foreach inst $data_macros {
  set box [$inst getBBox]
  set ::row_low [expr {min($::row_low, [$box yMin])}]
  set ::row_high [expr {max($::row_high, [$box yMax])}]
  lappend spans [list [$box xMin] [$box xMax]]
}
set spans [lsort -integer -index 0 $spans]
set ::slices {}
foreach {first second} $spans {
  lappend ::slices [list [lindex $first 0] [lindex $second 1]]
}

proc region {x y} {
  set band [expr {$y > $::row_high ? "north" : ($y < $::row_low ? "south" : "row")}]
  set index 0
  foreach slice $::slices {
    if {$x >= [lindex $slice 0] && $x <= [lindex $slice 1]} { return "${band}_slice$index" }
    incr index
  }
  return "${band}_hub"
}

# Puts a buffer between a net and the given loads of it, at the loads' centre.
proc drive_through {net loads master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  $buffered setSigType CLOCK
  set xs {}
  set ys {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $buffered
    $inst setDoNotTouch $held
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffer
}

proc clock_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Splits a group of {x y iterm} in halves until each part spans at most span_limit (dbu).
proc leaf_groups {members span_limit} {
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($span <= $span_limit && [llength $members] <= 16) || [llength $members] <= 4} {
    return [list $members]
  }
  set halves [split_groups $members [expr {([llength $members] + 1) / 2}]]
  concat {*}[lmap half $halves { leaf_groups $half $span_limit }]
}

# LEAF LEVEL
# Every register hangs two cells below the tree builder's part: a gated flop behind its gate copy
# and a leaf buffer, a plain flop behind a level buffer and a leaf buffer. Groups are halved until
# they span at most 25 um, so that each leaf buffer meets the builder's leaf slew of about 38 ps.
set level_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set span_limit [expr {25 * $dbu}]
set leaf_drivers {}

proc add_leaves {driver net span_limit leaf_master} {
  set members [lmap iterm [clock_loads $net] { list {*}[inst_centre [$iterm getInst]] $iterm }]
  set index 0
  foreach group [leaf_groups $members $span_limit] {
    set loads [lmap member $group { lindex $member 2 }]
    dict lappend ::trunk_leaves $driver [drive_through $net $loads $leaf_master "[$driver getName]_leaf$index"]
    incr index
  }
}

set ::trunk_leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {[llength [clock_loads $gated]] == 0} continue
  add_leaves $inst $gated $span_limit $leaf_master
  lappend leaf_drivers $inst
}

set plain {}
foreach iterm [clock_loads $clock_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  lappend plain [list {*}[inst_centre [$iterm getInst]] $iterm]
}
set index 0
foreach group [split_groups $plain $::env(CLOCK_GATE_GROUP)] {
  set loads [lmap member $group { lindex $member 2 }]
  set level [drive_through $clock_net $loads $level_master "clock_level_$index"]
  add_leaves $level [[$level findITerm Y] getNet] $span_limit $leaf_master
  lappend leaf_drivers $level
  incr index
}
puts "Leaf level: [llength $leaf_drivers] gates and level buffers, [llength [concat {*}[dict values $::trunk_leaves]]] leaf buffers"

# TAPS
# One tap buffer a region, at the centre of the gates and level buffers that it drives.
set tap_master [$db findMaster BUFx16f_ASAP7_75t_L]
set by_region [dict create]
foreach driver $leaf_drivers {
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  dict lappend by_region [region {*}[inst_centre $driver]] $input
}
set taps [dict create]
dict for {name inputs} $by_region {
  dict set taps [drive_through $clock_net $inputs $tap_master "clock_tap_$name"] $inputs
}

# TRUNK
# The root stands at the port and drives a buffer in the hub, which drives every tap.
set port_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clock_trunk_root]
set centre [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clock_trunk_centre]
set root_net [odb::dbNet_create $block clock_trunk_root_net]
$root_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
[$centre findITerm A] connect $root_net
set centre_net [odb::dbNet_create $block clock_trunk_centre_net]
$centre_net setSigType CLOCK
[$centre findITerm Y] connect $centre_net
foreach tap [dict keys $taps] {
  set input [$tap findITerm A]
  $tap setDoNotTouch 0
  $input disconnect
  $input connect $centre_net
  $tap setDoNotTouch 1
}
$root setLocation [expr {[$core xMax] - 2000}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set tap_xs [lmap tap [dict keys $taps] { lindex [inst_centre $tap] 0 }]
set tap_ys [lmap tap [dict keys $taps] { lindex [inst_centre $tap] 1 }]
$centre setLocation [expr {round([tcl::mathop::+ {*}$tap_xs] / double([llength $tap_xs]))}] \
  [expr {round([tcl::mathop::+ {*}$tap_ys] / double([llength $tap_ys]))}]
foreach inst [list $root $centre] {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}
detailed_placement

# TREE BELOW THE TAPS
# The builder works on the tap nets and the ring clock alone, and leaves the trunk and the nets
# below the gates and level buffers as they stand. It puts no root buffer of its own behind a tap.
set tree_nets [lmap tap [dict keys $taps] { [[$tap findITerm Y] getNet] getName }]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set cts_args [regsub -- {-root_buf \S+} $::env(CTS_ARGS) ""]
clock_tree_synthesis {*}$cts_args -clk_nets $tree_nets

# TAP BALANCE
# The builder balances each tap alone. A tap whose leaves are early gets a smaller buffer, one that
# is late a larger one, towards the mean over all taps.
set tap_sizes [lmap size {4 6f 8 12f 16f 24} { $db findMaster BUFx${size}_ASAP7_75t_L }]
proc leaf_arrival {leaf} {
  get_property [get_pins "[$leaf getName]/Y"] arrival_max_rise
}
set tap_leaves [dict create]
dict for {tap inputs} $taps {
  set leaves_of_tap {}
  foreach input $inputs {
    lappend leaves_of_tap {*}[dict get $::trunk_leaves [$input getInst]]
  }
  dict set tap_leaves $tap $leaves_of_tap
}
set best_spread 1e9
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {tap leaves_of_tap} $tap_leaves {
    set times [lmap leaf $leaves_of_tap { leaf_arrival $leaf }]
    dict set arrivals $tap [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
  set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
  set low [tcl::mathfunc::min {*}[dict values $arrivals]]
  set high [tcl::mathfunc::max {*}[dict values $arrivals]]
  if {$high - $low < $best_spread} {
    set best_spread [expr {$high - $low}]
    set best_sizes [lmap tap [dict keys $arrivals] { list $tap [$tap getMaster] }]
    set best_arrivals $arrivals
  }
  set changed 0
  dict for {tap arrival} $arrivals {
    set index [lsearch $tap_sizes [$tap getMaster]]
    $tap setDoNotTouch 0
    if {$arrival < $target - 6.0 && $index > 0} {
      $tap swapMaster [lindex $tap_sizes [expr {$index - 1}]]
      incr changed
    } elseif {$arrival > $target + 6.0 && $index < [llength $tap_sizes] - 1} {
      $tap swapMaster [lindex $tap_sizes [expr {$index + 1}]]
      incr changed
    }
    $tap setDoNotTouch 1
  }
  puts [format "Tap balance round %d: leaf arrivals %.1f to %.1f ps, %d taps resized" $round $low $high $changed]
  if {$changed == 0} break
}

# The sizes do not settle on every floorplan, so the round with the smallest spread is kept.
foreach entry $best_sizes {
  lassign $entry tap master
  $tap setDoNotTouch 0
  $tap swapMaster $master
  $tap setDoNotTouch 1
}
estimate_parasitics -placement
dict for {tap arrival} $best_arrivals {
  puts [format "  %-28s %-20s %4d leaves %6.1f ps" [$tap getName] [[$tap getMaster] getName] \
    [llength [dict get $tap_leaves $tap]] $arrival]
}

# The flow's own call keeps these trees.
set ::env(CTS_ARGS) -keep_tree
