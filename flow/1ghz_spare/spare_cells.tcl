source $::env(SPARE_PLACE_HOOK)

# SPARE CELLS
# Clusters of spare gates and one spare flop, each with its own tie cell, for fixes in metal alone.
# They are placed after global placement, so that the clusters can follow the control units, and
# legalized by detailed placement with the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set mix {}
foreach {kind master count} $::env(SPARE_MIX) {
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 70 "spare master $master is not in the libraries"
  }
  lappend mix $kind $master $count
}
lassign $::env(SPARE_TIE_CELL) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
if {$tie_master eq "NULL" || $clock_net eq "NULL"} {
  utl::error FLW 71 "no tie master $tie_name or no net on $::env(SPARE_CLOCK_PORT)"
}

# BLOCKED AREA
# A cluster keeps this far from every macro and placement region, and stays out of any gap between
# two macros narrower than the channel limit, and out of its mouths, where the routes to the macro
# pins pinch.
set keep_out [expr {round($::env(SPARE_MACRO_KEEPOUT) * $dbu)}]
set channel [expr {round($::env(SPARE_CHANNEL_LIMIT) * $dbu)}]
set mouth [expr {round($::env(SPARE_CHANNEL_MOUTH) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# The flow sources this file inside a procedure, so the procedures below read these as globals.
set ::spare_dbu $dbu
set ::spare_core $core
set ::spare_keep_out $keep_out
set ::spare_channel $channel
set ::spare_mouth $mouth
set ::spare_macro_boxes $macro_boxes
set ::spare_region_boxes $region_boxes

proc blocked {x y} {
  set core $::spare_core
  set keep_out $::spare_keep_out
  set channel $::spare_channel
  set mouth $::spare_mouth
  if {$x < [$core xMin] + $keep_out || $x > [$core xMax] - $keep_out} { return 1 }
  if {$y < [$core yMin] + $keep_out || $y > [$core yMax] - $keep_out} { return 1 }
  foreach box $::spare_region_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $keep_out && $x < $x1 + $keep_out && $y > $y0 - $keep_out && $y < $y1 + $keep_out} { return 1 }
  }
  set west 0
  set east 0
  set south 0
  set north 0
  foreach box $::spare_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $keep_out && $x < $x1 + $keep_out && $y > $y0 - $keep_out && $y < $y1 + $keep_out} { return 1 }
    if {$y > $y0 - $mouth && $y < $y1 + $mouth} {
      if {$x >= $x1 && $x - $x1 < $channel} { set west 1 }
      if {$x <= $x0 && $x0 - $x < $channel} { set east 1 }
    }
    if {$x > $x0 - $mouth && $x < $x1 + $mouth} {
      if {$y >= $y1 && $y - $y1 < $channel} { set south 1 }
      if {$y <= $y0 && $y0 - $y < $channel} { set north 1 }
    }
  }
  return [expr {($west && $east) || ($south && $north)}]
}

# The nearest free point within a radius, searched on a 1 um grid, or nothing.
proc free_point {x y radius} {
  if {![blocked $x $y]} { return [list $x $y] }
  set step $::spare_dbu
  set best {}
  set best_distance {}
  for {set dy -$radius} {$dy <= $radius} {incr dy $step} {
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
      set distance [expr {hypot($dx, $dy)}]
      if {$distance > $radius || ($best ne "" && $distance >= $best_distance)} continue
      if {[blocked [expr {$x + $dx}] [expr {$y + $dy}]]} continue
      set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
      set best_distance $distance
    }
  }
  return $best
}

# CLUSTER CENTRES
# Control units get clusters of their own at the centres of their registers, found by k-means
# from evenly spread starting registers, each moved to the nearest free point.
set centres {}
foreach {unit pattern count} $::env(SPARE_CONTROL) {
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [string match $::env(SPARE_CONTROL_EXCLUDE) $name]} continue
    if {![[$inst getMaster] isSequential]} continue
    lappend points [$inst getLocation]
  }
  if {[llength $points] < $count} {
    utl::error FLW 72 "unit $unit has [llength $points] registers for $count spare clusters"
  }
  set points [lsort -integer -index 0 $points]
  set means {}
  for {set k 0} {$k < $count} {incr k} {
    lappend means [lindex $points [expr {($k * [llength $points]) / $count + [llength $points] / (2 * $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point px py
      set nearest 0
      set nearest_distance {}
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $means $k] mx my
        set distance [expr {hypot($px - $mx, $py - $my)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $k
          set nearest_distance $distance
        }
      }
      lassign [lindex $sums $nearest] sx sy n
      lset sums $nearest [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$n + 1}]]
    }
    set means [lmap sum $sums { lassign $sum sx sy n; list [expr {$sx / max($n, 1)}] [expr {$sy / max($n, 1)}] }]
  }
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $means $k] x y
    set point [free_point $x $y [expr {$::env(SPARE_CONTROL_REACH) * $dbu}]]
    if {$point eq ""} {
      utl::error FLW 73 "no free point near the registers of $unit"
    }
    lappend centres [list "${unit}$k" {*}$point]
  }
}

# The other clusters spread over the free core: each goes to the free point farthest from every
# cluster placed so far, which keeps the largest distance to a spare near its least.
set step [expr {round($::env(SPARE_SPREAD_STEP) * $dbu)}]
set candidates {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {![blocked $x $y]} { lappend candidates [list $x $y] }
  }
}
set nearest {}
foreach point $candidates {
  lassign $point px py
  set distance Inf
  foreach centre $centres {
    lassign $centre name cx cy
    set distance [expr {min($distance, hypot($px - $cx, $py - $cy))}]
  }
  lappend nearest $distance
}
for {set k 0} {$k < $::env(SPARE_SPREAD_CLUSTERS)} {incr k} {
  set far 0
  for {set i 1} {$i < [llength $candidates]} {incr i} {
    if {[lindex $nearest $i] > [lindex $nearest $far]} { set far $i }
  }
  lassign [lindex $candidates $far] cx cy
  lappend centres [list [format "s%02d" $k] $cx $cy]
  for {set i 0} {$i < [llength $candidates]} {incr i} {
    lassign [lindex $candidates $i] px py
    lset nearest $i [expr {min([lindex $nearest $i], hypot($px - $cx, $py - $cy))}]
  }
}
set largest 0
foreach distance $nearest { set largest [expr {max($largest, $distance)}] }
puts [format "Spare clusters: %d, largest distance from a free point to a cluster centre %.1f um" \
  [llength $centres] [expr {$largest / $dbu}]]

# CELLS
# Each cluster is packed in three rows around its centre. Every input is tied low through the
# cluster's tie cell, and the flop's clock joins clk before the tree is built.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set cells 0
set ties 0
foreach centre $centres {
  lassign $centre cluster cx cy
  set prefix "spare_$cluster"
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm $tie_pin] connect $tie_net
  set members [list $tie]

  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}$n"]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} continue
        if {[$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
      incr cells
    }
  }
  incr ties

  set row_width 0
  foreach inst $members { incr row_width [[$inst getMaster] getWidth] }
  set row_width [expr {$row_width / 3 + 2 * $site_width}]
  set x0 [expr {$cx - $row_width / 2}]
  set y [expr {$cy - $row_height - ($cy - [$core yMin]) % $row_height}]
  set x $x0
  foreach inst $members {
    if {$x - $x0 > $row_width} {
      set x $x0
      incr y $row_height
    }
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }

  # Repair, the clock tree and filler leave dont_touch cells and nets alone. The flop stays free,
  # because the tree builder must move its clock pin to a leaf.
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
}
puts "Spare cells: $cells in [llength $centres] clusters, with $ties tie cells"

# The supplies were joined at the floorplan, before the spares existed.
global_connect
