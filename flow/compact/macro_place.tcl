source [file join $::env(COMPACT_SCRIPTS) macro_place.tcl]

# TAG PIN PHASE
# The tag macros' pins are 24 nm squares on M4 at their outer edges, 24 nm from the macro's supply
# pins. In the derivative's hub the router ended wires on the cross track inside the pins, against
# those supply pins, at every pin. The M5 tracks (48 nm) then crossed the pins at other offsets than
# in the frozen layout, where the same pins routed clean. Moving both columns 36 nm west gives the
# pin edges the frozen layout's offsets to the M4 cross tracks and the M5 tracks (modulo 144 nm).
set tag_shift [expr {round($::env(TAG_COLUMN_SHIFT) * $dbu)}]
dict for {way inst} $tag_macros {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $tag_shift}] $y
  $inst setPlacementStatus FIRM
  set pin_edge [expr {[$inst getOrient] eq "R0" ? $x + $tag_shift : $x + $tag_shift + [[$inst getMaster] getWidth]}]
  puts [format "Tag macro way %s at x %.3f, pin edge %.3f (%d nm past a multiple of 144)" \
    $way [expr {double($x + $tag_shift) / $dbu}] [expr {double($pin_edge) / $dbu}] [expr {$pin_edge % 144}]]
}
