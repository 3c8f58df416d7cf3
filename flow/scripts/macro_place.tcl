source [file join [file dirname [info script]] macro_query.tcl]

set block [ord::get_db_block]

set macros [find_cwb_macros]
set data_macros [dict get $macros data]
set tag_macros [dict get $macros tag]

proc macro_size {inst} {
  lassign [inst_box_um $inst] x0 y0 x1 y1
  list [expr {$x1 - $x0}] [expr {$y1 - $y0}]
}

lassign [macro_size [dict get $data_macros 0,0]] data_width data_height
lassign [macro_size [dict get $tag_macros 0]] tag_width tag_height
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
set channel $::env(SLICE_CHANNEL_WIDTH)
set slice_width [expr {2 * $data_width + $channel}]

# DATA MACRO ROW
# Way pair 0 is turned R180 (pins east) and way pair 1 mirrored MX (pins west), so that both face the
# slice's channel and both have their read pins at the top, toward the link. Neighbouring slices stand
# back to back, and the outermost macros are flush with the core edges.
set row_y [expr {$core_y0 + ($core_y1 - $core_y0 - $data_height) / 2.0}]
set slice_x0 [dict create \
  0 $core_x0 \
  1 [expr {$core_x0 + $slice_width}] \
  2 [expr {$core_x1 - 2 * $slice_width}] \
  3 [expr {$core_x1 - $slice_width}]]

foreach quarter {0 1 2 3} {
  set x0 [dict get $slice_x0 $quarter]
  place_macro -macro_name [[dict get $data_macros $quarter,0] getName] \
    -location [list $x0 $row_y] -orientation R180
  place_macro -macro_name [[dict get $data_macros $quarter,1] getName] \
    -location [list [expr {$x0 + $data_width + $channel}] $row_y] -orientation MX
}

# TAG MACROS
# Two columns back to back at the centre of the hub. Ways 0 and 1 face west (R0), ways 2 and 3 east (MY).
set hub_x0 [expr {$core_x0 + 2 * $slice_width}]
set hub_x1 [expr {$core_x1 - 2 * $slice_width}]
set hub_centre [expr {($hub_x0 + $hub_x1) / 2.0}]
set row_centre [expr {$row_y + $data_height / 2.0}]
set tag_places [dict create \
  0 [list [expr {$hub_centre - $tag_width}] $row_centre R0] \
  1 [list [expr {$hub_centre - $tag_width}] [expr {$row_centre - $tag_height}] R0] \
  2 [list $hub_centre $row_centre MY] \
  3 [list $hub_centre [expr {$row_centre - $tag_height}] MY]]

# The tag macros' pins lie on M4 at their edge, and the macro's supply pins start 48 nm inside it.
# A router wire that ends on an M4 cross track inside the pin runs into those supply pins, so each
# pin edge is moved to 1 nm inside the nearest cross track beyond it. The columns then stand at least
# column_gap apart, since obstructions 18 nm apart break the 20 nm corner spacing of M2 and M3.
set dbu [$block getDbUnitsPerMicron]
set pin_layer [[[ord::get_db] getTech] findLayer M4]
set cross_tracks [[$block findTrackGrid $pin_layer] getGridX]
set column_gap 0.05

proc pin_edge_on_track {edge outward tracks dbu} {
  set edge [expr {round($edge * $dbu)}]
  if {$outward < 0} {
    set track [lindex [lsort -integer [lmap x $tracks { expr {$x < $edge ? $x : [continue]} }]] end]
    return [expr {double($track + 1) / $dbu}]
  }
  set track [lindex [lsort -integer [lmap x $tracks { expr {$x > $edge ? $x : [continue]} }]] 0]
  expr {double($track - 1) / $dbu}
}

dict for {way place} $tag_places {
  lassign $place x y orientation
  if {$orientation eq "R0"} {
    set x [pin_edge_on_track [expr {$x - $column_gap}] -1 $cross_tracks $dbu]
  } else {
    set x [expr {[pin_edge_on_track [expr {$x + $tag_width}] 1 $cross_tracks $dbu] - $tag_width}]
  }
  place_macro -macro_name [[dict get $tag_macros $way] getName] -location [list $x $y] -orientation $orientation
}

foreach inst [concat [dict values $data_macros] [dict values $tag_macros]] {
  $inst setPlacementStatus FIRM
}
