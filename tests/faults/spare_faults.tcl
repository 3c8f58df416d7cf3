# Writes a damaged copy of a database with spare cells, and the check's lines that each damage must bring.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# One gate of each of four clusters, in name order
set clusters [lsort [lmap inst [$block getInsts] {
  if {![regexp {^spare_(.+)_tie$} [$inst getName] -> cluster]} continue
  set cluster
}]]
if {[llength $clusters] < 4} {
  utl::error FLW 80 "[llength $clusters] spare clusters, four are needed"
}
proc first_gate {cluster inputs} {
  set block [ord::get_db_block]
  set names [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_${cluster}_*" $name] || [[$inst getMaster] isSequential]} continue
    set name
  }]
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr count
      }
    }
    if {$count >= $inputs} {
      return $inst
    }
  }
  utl::error FLW 81 "cluster $cluster has no gate with $inputs inputs"
}
lassign $clusters removed_cluster free_cluster used_cluster moved_cluster
set expected {}

# REMOVED SPARE
set inst [first_gate $removed_cluster 1]
set name [$inst getName]
set tie_net [$block findNet "spare_${removed_cluster}_low"]
$tie_net setDoNotTouch 0
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
$tie_net setDoNotTouch 1
lappend expected "FAIL spares: cluster $removed_cluster is missing $name"

# DONT_TOUCH CLEARED
set inst [first_gate $free_cluster 1]
$inst setDoNotTouch 0
lappend expected "FAIL spares: dont_touch is not set on [$inst getName]"

# SPARE INPUT ON A SIGNAL NET
# The net is the first one in name order that a logic cell drives and another reads.
set signal ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [string match spare_* [$net getName]]} continue
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} continue
  set signal $net
  break
}
if {$signal eq ""} {
  utl::error FLW 82 "no signal net for a spare input"
}
set inst [first_gate $used_cluster 2]
set iterm [$inst getFirstInput]
set tie_net [$iterm getNet]
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect $signal
$tie_net setDoNotTouch 1
$inst setDoNotTouch 1
lappend expected "FAIL spares: [$inst getName] is used ([[$iterm getMTerm] getName] on [$signal getName]"

# SPARE ON A MACRO
set macro [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]] 0]
set box [$macro getBBox]
set inst [first_gate $moved_cluster 1]
$inst setDoNotTouch 0
$inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$inst setDoNotTouch 1
lappend expected "FAIL spares: [$inst getName] overlaps macro [$macro getName]"

write_db $::env(FAULT_OUT)
set handle [open $::env(FAULT_EXPECTED) w]
puts $handle [join $expected \n]
close $handle
puts [join $expected \n]
