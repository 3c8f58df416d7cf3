source [file join $::env(COMPACT_SCRIPTS) pins.tcl]

# SKID BUFFER REGIONS
# Each engine port's skid registers and clock gates are held under the port's own pins, as the
# floorplan places them. Left free, the placer pulled ports 2 to 6 up to 60 um toward the arbiter,
# and their pin wires then ran along the south edge, where global routing overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_top [expr {[$core yMin] + round($::env(SKID_BAND_HEIGHT) * $dbu)}]
set reach [expr {round($::env(SKID_REGION_REACH) * $dbu)}]

for {set port 0} {$port < 8} {incr port} {
  set pin_xs {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^eng_(addr|record|valid|ready)\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> field bit]} continue
    set owner [switch $field { addr { expr {$bit / 48} } record { expr {$bit / 128} } default { set bit } }]
    if {$owner != $port} continue
    lappend pin_xs [[$bterm getBBox] xMin]
  }
  if {[llength $pin_xs] != 178} {
    utl::error FLW 60 "engine port $port has [llength $pin_xs] pins, not 178"
  }
  set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$pin_xs] - $reach)}]
  set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$pin_xs] + $reach)}]

  set region [odb::dbRegion_create $block "skid_port$port"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 $band_top
  set group [odb::dbGroup_create $region "skid_port$port"]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match "u_ingress.g_port\\\[$port\\\].*" $name]} continue
    $group addInst $inst
    incr members
  }
  puts [format "Skid region of port %d: x %.2f to %.2f um, y up to %.2f um, %d cells" $port \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($band_top) / $dbu}] $members]
}
