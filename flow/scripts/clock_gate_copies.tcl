# CLOCK GATE COPIES
# A gate that drives hundreds of flops gets a subtree of four levels below it, and two pipeline
# stages behind different gates then share no clock path below the gates. The derates on those
# unshared levels are what most register-to-register hold buffers pay for. Each gate is therefore
# copied, with the same enable, test enable and clock, once for every group of about
# CLOCK_GATE_GROUP flops that lie together, and the copy stands among its flops. A strong gate cell
# drives such a group from one leaf buffer at most.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set group_size $::env(CLOCK_GATE_GROUP)

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits a list of {x y iterm} in halves across its longer side until each part is small enough.
proc split_groups {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]
}

set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set copies 0
foreach gate $gates {
  $gate setDoNotTouch 0
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [list {*}[inst_centre [$iterm getInst]] $iterm]
  }
  set groups [split_groups $sinks $group_size]

  # The gate keeps the first group, each copy takes one of the others.
  set index 0
  foreach group $groups {
    set xs [lmap member $group { lindex $member 0 }]
    set ys [lmap member $group { lindex $member 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      $gate setLocation $x $y
      $gate setDoNotTouch 1
      incr index
      continue
    }
    set name "[$gate getName]_copy$index"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$copy findITerm $pin] connect $net
      $net setDoNotTouch $held
    }
    set copy_net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm GCLK] connect $copy_net
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    incr index
    incr copies
  }
}
puts "Clock gates: [llength $gates] gates as $::env(CLOCK_GATE_CELL), $copies copies for groups of up to $group_size flops"
global_connect
detailed_placement
