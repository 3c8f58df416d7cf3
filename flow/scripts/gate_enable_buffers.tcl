# TEST ENABLE OF THE GATE COPIES
# Each clock gate's test enable comes from a buffer of its own (scan_swap.tcl), and its copies join
# that net. The net is dont_touch, since it reaches dont_touch gates, so repair never buffers it, and
# one buffer across a whole gate's copies broke the slew limit. Each group of up to
# GATE_ENABLE_GROUP gates on such a net gets a buffer of its own at the group's centre, fed from the
# net that feeds the first buffer.
set block [ord::get_db_block]
set enable_group $::env(GATE_ENABLE_GROUP)
set enable_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set added 0
foreach buffer [$block getInsts] {
  if {![string match scan_en_clock_gate_buffer_* [$buffer getName]]} continue
  set enable_net [[$buffer findITerm Y] getNet]
  set source_net [[$buffer findITerm A] getNet]
  set gates {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend gates [list {*}[inst_centre [$iterm getInst]] $iterm]
  }
  if {[llength $gates] <= $enable_group} continue

  $enable_net setDoNotTouch 0
  set index 0
  foreach group [split_groups $gates $enable_group] {
    set xs [lmap member $group { lindex $member 0 }]
    set ys [lmap member $group { lindex $member 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      $buffer setLocation $x $y
      incr index
      continue
    }
    set name "[$buffer getName]_$index"
    set group_buffer [odb::dbInst_create $block $enable_master $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    [$group_buffer findITerm A] connect $source_net
    [$group_buffer findITerm Y] connect $group_net
    foreach member $group {
      set iterm [lindex $member 2]
      set gate [$iterm getInst]
      $gate setDoNotTouch 0
      $iterm disconnect
      $iterm connect $group_net
      $gate setDoNotTouch 1
    }
    $group_net setDoNotTouch 1
    $group_buffer setLocation $x $y
    $group_buffer setPlacementStatus PLACED
    incr index
    incr added
  }
  $enable_net setDoNotTouch 1
}
global_connect
detailed_placement
puts "Test enables: $added buffers added for groups of up to $enable_group clock gates"
