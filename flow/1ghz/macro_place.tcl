source [file join $::env(COMPACT_SCRIPTS) macro_place.tcl]

# ROW SHIFT
# The whole macro row moves north by MACRO_ROW_SHIFT (um), which gives the south band the height
# that the engine ports' wires to the arbiter need. The shift is a whole number of 2.16 um steps,
# the common multiple of the row height and the M2 to M6 track pitches, so every pin keeps its phase.
set row_shift [expr {round($::env(MACRO_ROW_SHIFT) * $dbu)}]
if {$row_shift % round(2.16 * $dbu) != 0} {
  utl::error FLW 22 "MACRO_ROW_SHIFT $::env(MACRO_ROW_SHIFT) um is not a multiple of 2.16 um"
}
foreach inst [concat [dict values $data_macros] [dict values $tag_macros]] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $row_shift}]
  $inst setPlacementStatus FIRM
}
puts [format "Macro row moved north by %.2f um" [expr {double($row_shift) / $dbu}]]

# PIN EDGE GRID
# Where an M5 track crosses a pin close to its outer edge, the router drops a via onto the pin
# there. The via's M4 pad runs 23 nm either side of the track, past the 24 nm pin and to within 24 nm
# of the supply pins 48 nm inside the edge. The data macros' M4 obstruction covers that gap, the tag
# macros' leaves it open. So every macro with an open gap keeps its pin edge 1 nm outside an M4 cross
# track, as placed above, and moves to the phase that holds the M5 tracks farthest from its pins.
# With the platform's tracks that is 118 nm past a multiple of 144 nm for an edge facing west and
# 44 nm past one for an edge facing east.

# Track phases
set tech [[ord::get_db] getTech]

proc track_pattern {block layer} {
  lassign [lrange [[$block findTrackGrid $layer] getGridX] 0 1] first second
  list $first [expr {$second - $first}]
}

lassign [track_pattern $block [$tech findLayer M4]] cross_origin cross_pitch
lassign [track_pattern $block [$tech findLayer M5]] m5_origin m5_pitch
set divisor $cross_pitch
set rest $m5_pitch
while {$rest > 0} {
  lassign [list $rest [expr {$divisor % $rest}]] divisor rest
}
set period [expr {$cross_pitch * $m5_pitch / $divisor}]

# Depth of the signal pins at the edge, start of the supply pins, and whether the M4 obstruction
# covers the gap between them, in the master's own frame.
proc pin_geometry {master} {
  set depth 0
  set supply [$master getWidth]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        if {[$mterm getSigType] in {POWER GROUND}} {
          set supply [expr {min($supply, [$shape xMin])}]
        } elseif {[$shape xMin] == 0} {
          set depth [expr {max($depth, [$shape xMax])}]
        }
      }
    }
  }
  set covered 0
  foreach shape [$master getObstructions] {
    if {[[$shape getTechLayer] getName] eq "M4" && [$shape xMin] <= $depth && [$shape xMax] >= $supply} {
      set covered 1
    }
  }
  list $depth $supply $covered
}

proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} { return west }
    if {[$pin xMax] == [$box xMax]} { return east }
  }
  utl::error FLW 20 "[$inst getName] has no signal pin on its west or east edge"
}

# M5 tracks around a pin edge: the distance from the edge out to the next track and from the pin's
# inner end on to the next one, or a negative clearance where a track crosses the pin.
proc m5_tracks {edge side depth origin pitch} {
  if {$side eq "west"} {
    lassign [list $edge [expr {$edge + $depth}]] low high
  } else {
    lassign [list [expr {$edge - $depth}] $edge] low high
  }
  set below [expr {$origin + (($low - $origin) / $pitch) * $pitch}]
  set above [expr {$below + $pitch}]
  if {$above < $high} {
    return [list -1 -1 [expr {$above - $high}]]
  }
  set outside [expr {$side eq "west" ? $low - $below : $above - $high}]
  set beyond [expr {$side eq "west" ? $above - $high : $low - $below}]
  list $outside $beyond [expr {min($outside, $beyond)}]
}

proc cross_outside {edge side origin pitch} {
  expr {$side eq "west" ? ($edge - $origin) % $pitch : ($origin - $edge) % $pitch}
}

# Room for a macro moved to x: inside the core and at least gap from every macro beside it.
proc macro_fits {inst x gap} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x1 [expr {$x + [$box getDX]}]
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x1 > [$core xMax]} { return 0 }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
    if {$x1 + $gap > [$obox xMin] && [$obox xMax] + $gap > $x} { return 0 }
  }
  return 1
}

# SNAP
set macro_gap [expr {round($column_gap * $dbu)}]
foreach inst [concat [dict values $data_macros] [dict values $tag_macros]] {
  lassign [pin_geometry [$inst getMaster]] depth supply covered
  set side [pin_side $inst]
  set box [$inst getBBox]
  set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  set shift 0

  if {!$covered} {
    set best {}
    for {set move [expr {-$period}]} {$move <= $period} {incr move} {
      if {[cross_outside [expr {$edge + $move}] $side $cross_origin $cross_pitch] != 1} continue
      set clearance [lindex [m5_tracks [expr {$edge + $move}] $side $depth $m5_origin $m5_pitch] 2]
      set inward [expr {($side eq "west") == ($move < 0) ? 0 : 1}]
      lappend best [list $clearance [expr {abs($move)}] $inward $move]
    }
    # Widest clearance first, then the shortest move, then outward
    set shift {}
    foreach candidate [lsort -index 0 -integer -decreasing [lsort -index 1 -integer [lsort -index 2 -integer $best]]] {
      set move [lindex $candidate 3]
      if {[macro_fits $inst [expr {[$box xMin] + $move}] $macro_gap]} {
        set shift $move
        break
      }
    }
    if {$shift eq ""} {
      utl::error FLW 21 "no place on the pin edge grid for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    set edge [expr {$edge + $shift}]
  }

  # Offsets of the pin edge
  lassign [m5_tracks $edge $side $depth $m5_origin $m5_pitch] outside beyond clearance
  set m5_text [expr {$clearance < 0 ? "an M5 track crosses the pin" \
    : "M5 tracks $outside nm outside and $beyond nm past the pin"}]
  puts [format "Macro %s %s, pin edge %s at %.3f um, %d nm past a multiple of %d nm, M4 cross track %d nm outside, %s, %s" \
    [string map {\\ {}} [$inst getName]] [$inst getOrient] $side [expr {double($edge) / $dbu}] \
    [expr {$edge % $period}] $period [cross_outside $edge $side $cross_origin $cross_pitch] $m5_text \
    [expr {$covered ? "M4 obstruction up to the supply pins, kept" : "moved $shift nm"}]]
}
