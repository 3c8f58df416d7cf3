source [file join $::env(COMPACT_SCRIPTS) scan_stitch.tcl]

# PORT BUFFERS IN THE SKID REGIONS
# Each engine port's buffers join its skid region, so they stay at the pins. Placement added them
# after the regions were made, kept them out of the regions until now, and may have resized them;
# the resizer can also leave an inverter as the only cell on a port (eng_valid[7] after c87556d).
set block [ord::get_db_block]
set joined 0
foreach bterm [$block getBTerms] {
  if {![regexp {^eng_(addr|record|valid|ready)\[([0-9]+)\]$} [$bterm getName] -> field bit]} continue
  set port [switch $field { addr { expr {$bit / 48} } record { expr {$bit / 128} } default { set bit } }]
  set group [$block findGroup "skid_port$port"]
  set net [$bterm getNet]
  if {$group eq "NULL" || $net eq "NULL"} {
    utl::error FLW 61 "no skid region or net for [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    $group addInst $inst
    incr joined
  }
}
puts "Port buffers joined to the skid regions: $joined"
if {$joined != 8 * 178} {
  utl::error FLW 62 "expected [expr {8 * 178}] engine port buffers, found $joined"
}
