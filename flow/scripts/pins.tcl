source [file join [file dirname [info script]] macro_query.tcl]

set block [ord::get_db_block]
set macros [find_cwb_macros]
set data_macros [dict get $macros data]
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

set horizontal_layer M4
set vertical_layer M5
set edge_margin 2.0

# Spreads the ports evenly over a stretch of one edge, in the order given.
proc place_pin_row {ports edge from to} {
  upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  upvar horizontal_layer horizontal_layer vertical_layer vertical_layer
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_y1]; set layer $vertical_layer }
      south { set location [list $along $die_y0]; set layer $vertical_layer }
      west  { set location [list $die_x0 $along]; set layer $horizontal_layer }
      east  { set location [list $die_x1 $along]; set layer $horizontal_layer }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# SOUTH: ENGINE PORTS
# Port 0 at the west end, each port under its own skid buffer.
set port_width [expr {($core_x1 - $core_x0) / 8.0}]
for {set port 0} {$port < 8} {incr port} {
  set ports [list "eng_valid\[$port\]" "eng_ready\[$port\]"]
  lappend ports {*}[bits eng_addr [expr {48 * $port}] [expr {48 * $port + 47}]]
  lappend ports {*}[bits eng_record [expr {128 * $port}] [expr {128 * $port + 127}]]
  set from [expr {$core_x0 + $port * $port_width}]
  place_pin_row $ports south $from [expr {$from + $port_width}]
}

# NORTH: LINE DATA ABOVE EACH SLICE
# Each slice's quarter of link_wdata and link_rdata, interleaved bit by bit, above its own two macros.
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set west [lindex [inst_box_um [dict get $data_macros $quarter,0]] 0]
  set east [lindex [inst_box_um [dict get $data_macros $quarter,1]] 2]
  set west [expr {max($west, $core_x0 + $edge_margin)}]
  set east [expr {min($east, $core_x1 - $edge_margin)}]
  set ports {}
  for {set bit [expr {128 * $quarter}]} {$bit < 128 * ($quarter + 1)} {incr bit} {
    lappend ports "link_wdata\[$bit\]" "link_rdata\[$bit\]"
  }
  place_pin_row $ports north $west $east
}

# NORTH: LINK CONTROL AND SNOOP AT THE CENTRE
set hub_west [lindex [inst_box_um [dict get $data_macros 1,1]] 2]
set hub_east [lindex [inst_box_um [dict get $data_macros 2,0]] 0]
set ports [list link_req_valid link_req_ready {*}[bits link_req_opcode 0 1] {*}[bits link_req_tag 0 6] \
  {*}[bits link_req_line 0 41] \
  link_rsp_valid link_rsp_ready {*}[bits link_rsp_opcode 0 1] {*}[bits link_rsp_tag 0 6] \
  link_rdata_valid link_rdata_ready {*}[bits link_rdata_tag 0 6] \
  link_wdata_valid link_wdata_ready {*}[bits link_wdata_tag 0 6] link_wdata_snoop link_wdata_bogus \
  snp_req_valid snp_req_ready {*}[bits snp_req_opcode 0 1] {*}[bits snp_req_id 0 6] {*}[bits snp_req_line 0 41] \
  snp_rsp_valid snp_rsp_ready {*}[bits snp_rsp_opcode 0 1] {*}[bits snp_rsp_id 0 6]]
place_pin_row $ports north $hub_west $hub_east

# WEST: RING, BELOW THE MACRO ROW
set row_bottom [lindex [inst_box_um [dict get $data_macros 0,0]] 1]
set ports [list ring_out_valid ring_out_ready {*}[bits ring_out 0 47] ring_clk ring_rst_n \
  {*}[bits ring_node_id 0 3] ring_in_valid ring_in_ready {*}[bits ring_in 0 47]]
place_pin_row $ports west [expr {$core_y0 + $edge_margin}] [expr {$row_bottom - $edge_margin}]

# EAST: CLOCK, RESET AND SCAN, BELOW THE MACRO ROW
set ports [list {*}[bits scan_in 0 7] scan_en rst_n clk {*}[bits scan_out 0 7]]
place_pin_row $ports east [expr {$core_y0 + $edge_margin}] [expr {$row_bottom - $edge_margin}]

# Every signal port must have been named above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 20 "port [$bterm getName] has no place on the edges"
  }
}
