foreach name {MECO_START MECO_START_SDC MECO_EDITS MECO_RESULTS MECO_REPORTS MECO_MAX_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL meco: $name is not set"
    exit 1
  }
}
set results $::env(MECO_RESULTS)
set reports $::env(MECO_REPORTS)
file mkdir $results $reports

proc fail {message} {
  puts "FAIL meco: $message"
  exit 1
}

# DESIGN
read_db $::env(MECO_START)
set block [ord::get_db_block]

proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc snapshot_nets {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    dict set nets [$net getName] $pins
  }
  return $nets
}

set cells_before [snapshot_cells]
set nets_before [snapshot_nets]

# EDITS
# The spares and their tie nets are held against repair, and the edits are the only change made to
# them, so the hold is lifted for the edits and set again after.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 0 }
}

global_route -start_incremental
source $::env(MECO_EDITS)

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}

# Metal only: every instance keeps its master, place and orientation.
if {[snapshot_cells] ne $cells_before} {
  fail "the edits changed an instance"
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again, on layers up to
# MECO_MAX_LAYER, so that the layers above keep every wire.
set nets_after [snapshot_nets]
set touched {}
set grown {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched [$block findNet $name]
    set before [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
    if {[llength $before] > 0 && [llength [lmap pin $before { if {$pin in $pins} continue; set pin }]] == 0} {
      lappend grown $name
    }
  }
}
set removed 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "INFO meco: [llength $grown] touched nets only gained pins"
puts "INFO meco: [llength $touched] nets touched, $removed of them had wires"
foreach net $touched {
  puts "INFO meco: rerouted [$net getName] ([llength [$net getITerms]] pins)"
}

set_routing_layers -signal M2-$::env(MECO_MAX_LAYER)
global_route -end_incremental -congestion_report_file $reports/meco_congestion.rpt

# Every other net's wires are fixed while the router runs and set back after. Left routed, they
# were moved to clear spacing faults with the rerouted nets, a clock net up to a new via on M7.
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {[dict exists $touched_names [$net getName]] || [$net getWire] eq "NULL"} continue
  lappend held $net [$net getWireType]
  $net setWireType FIXED
}
puts "INFO meco: [expr {[llength $held] / 2}] other nets held"

detailed_route -output_drc $reports/meco_route_drc.rpt -droute_end_iter 64 -verbose 1

foreach {net type} $held {
  $net setWireType $type
}

set markers 0
if {[file exists $reports/meco_route_drc.rpt]} {
  set handle [open $reports/meco_route_drc.rpt]
  set markers [regexp -all {bbox = } [read $handle]]
  close $handle
}
puts "FIGURE meco_nets_rerouted [llength $touched]"
puts "FIGURE meco_router_markers $markers"
if {$markers > 0} {
  fail "$markers router markers after the ECO's routing"
}

# RESULTS
# The final report and the GDS merge of the flow take the design from here, as from its own fill step.
write_db $results/6_1_fill.odb
file copy -force $::env(MECO_START_SDC) $results/6_1_fill.sdc
puts "PASS meco: [llength $touched] nets rerouted, no instance changed, no router marker"
