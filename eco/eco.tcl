# Run by the eco target, which sets ECO_START, ECO_RESULTS, ECO_REPORTS, KIT_UPDATE_DIR, ECO_FUNC_SDC,
# ECO_SHIFT_SDC, ECO_DONT_USE and PLATFORM_DIR.
foreach name {ECO_START ECO_RESULTS ECO_REPORTS KIT_UPDATE_DIR ECO_FUNC_SDC ECO_SHIFT_SDC ECO_DONT_USE PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL eco: $name is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
set update $::env(KIT_UPDATE_DIR)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set rules $update/rcx_patterns.rules
foreach file [list $::env(ECO_START) $::env(ECO_FUNC_SDC) $::env(ECO_SHIFT_SDC) $update/banned_cells.txt $update/dont_use.tcl $update/setRC.tcl $rules] {
  if {![file isfile $file]} {
    puts "FAIL eco: $file is no file"
    exit 1
  }
}
file mkdir $results $reports
source [file join [file dirname [info script]] replacements.tcl]
set started [clock seconds]

proc fail {message} {
  puts "FAIL eco: $message"
  exit 1
}

# LIBRARIES
define_corners slow fast
set libraries [dict create]
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      dict lappend libraries $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  dict lappend libraries $corner $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach file [dict get $libraries $corner] {
    read_liberty -corner $corner $file
  }
}

# DESIGN
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# MODES
# The corners slow and fast time the functional mode. The shift mode gets scenes of its own.
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_FUNC_SDC)
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [dict get $libraries slow]
define_scene shift_fast -mode shift -liberty [dict get $libraries fast]

# Case analysis hides the slew of the scan enable tree in both modes, but the sign-off still limits
# it. A third mode reads the constraints as the layout flow does, with scan_en free, and serves the
# limits alone.
set ::env(LAYOUT_SCAN_FREE) 1
read_sdc -mode layout $::env(ECO_FUNC_SDC)
unset ::env(LAYOUT_SCAN_FREE)
define_scene layout_slow -mode layout -liberty [dict get $libraries slow]
define_scene layout_fast -mode layout -liberty [dict get $libraries fast]
set_mode func

# KIT UPDATE
source $update/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
source $update/dont_use.tcl
set handle [open $update/banned_cells.txt]
set banned [read $handle]
close $handle

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# HELPERS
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
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Nets whose pins changed, were created, or lead to a cell that changed master or place.
proc touched_nets {cells_before nets_before} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name]} {
      dict set touched $name $net
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {[lsort $pins] ne [dict get $nets_before $name]} {
      dict set touched $name $net
    }
  }
  return [dict values $touched]
}

# Cells of the frozen database that keep their frozen master are LOCKED while the legalizer runs,
# so only new and resized cells move.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::frozen_cells $name]} {
      continue
    }
    if {[lindex [dict get $::frozen_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "INFO legalizing with [llength $locked] cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc route_touched {label nets} {
  puts "INFO $label: [destroy_wires $nets] wires of [llength $nets] touched nets removed"
  global_route -end_incremental -congestion_report_file $::reports/eco_congestion_$label.rpt
  detailed_route -output_drc $::reports/eco_route_drc_$label.rpt -droute_end_iter 64 -verbose 1
  return $::reports/eco_route_drc_$label.rpt
}

# Markers of the router's report: the box in database units and the nets named as their sources.
proc route_markers {report} {
  set markers {}
  set handle [open $report]
  set text [read $handle]
  close $handle
  set dbu [$::block getDefUnits]
  foreach {-> sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set nets {}
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [expr {round($value * $dbu)}]
    }
    lappend markers [list $box $nets]
  }
  return $markers
}

# Markers left by the router usually sit where a replacement cell abuts a frozen one. Each new or
# resized cell within a micron of a marker gets a free site on either side and is placed again, and
# the nets that the markers name are routed again.
proc route_and_mend {label nets} {
  set report [route_touched $label $nets]
  set margin [$::block getDefUnits]
  for {set try 1} {$try <= 3} {incr try} {
    set markers [route_markers $report]
    if {[llength $markers] == 0} {
      return 0
    }
    set near {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED" || ([dict exists $::frozen_cells $name]
          && [lindex [dict get $::frozen_cells $name] 0] eq [[$inst getMaster] getName])} {
        continue
      }
      set bounds [$inst getBBox]
      foreach marker $markers {
        lassign [lindex $marker 0] x0 y0 x1 y1
        if {[$bounds xMin] <= $x1 + $margin && [$bounds xMax] >= $x0 - $margin
            && [$bounds yMin] <= $y1 + $margin && [$bounds yMax] >= $y0 - $margin} {
          lappend near $inst
          break
        }
      }
    }
    puts "INFO $label: [llength $markers] router markers, [llength $near] replacement cells beside them"
    set cells_before [snapshot_cells]
    set nets_before [snapshot_nets]
    global_route -start_incremental
    if {[llength $near] > 0} {
      set_placement_padding -instances [lmap inst $near {sta::find_instance [$inst getName]}] -left 1 -right 1
      legalize
    }
    set touched [touched_nets $cells_before $nets_before]
    foreach marker $markers {
      foreach name [lindex $marker 1] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched $net
        }
      }
    }
    set report [route_touched ${label}_mend_$try [lsort -unique $touched]]
  }
  return [llength [route_markers $report]]
}

# The kit has one set of RC rules, so one extraction serves every scene.
proc extract {label} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::reports/eco_$label.spef
  read_spef $::reports/eco_$label.spef
}

set scenes {func slow func fast shift shift_slow shift shift_fast}

proc report_slack {label} {
  set result {}
  foreach {mode scene_name} $::scenes {
    set scene [sta::find_scene $scene_name]
    set corner [expr {[string match *slow $scene_name] ? "slow" : "fast"}]
    foreach {check min_max} {setup max hold min} {
      set wns [sta::format_time [sta::worst_slack_scene $scene $min_max] 2]
      set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 2]
      if {![string is double -strict $wns]} {
        fail "no $check slack in mode $mode at the $corner corner"
      }
      puts "FIGURE ${label}_${mode}_${corner}_${check}_wns_ps $wns"
      puts "FIGURE ${label}_${mode}_${corner}_${check}_tns_ps $tns"
      dict set result $mode $corner $check $wns
    }
  }
  return $result
}

# Slack in ps against a floor, for setup or hold alone or for both.
proc meets {slack check {floor 0}} {
  dict for {mode corners} $slack {
    dict for {corner checks} $corners {
      if {($check in {setup both} && [dict get $checks setup] < $floor)
          || ($check in {hold both} && [dict get $checks hold] < $floor)} {
        return 0
      }
    }
  }
  return 1
}

proc report_limits {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts "FIGURE ${label}_slew_violations $slew"
  puts "FIGURE ${label}_capacitance_violations $capacitance"
  puts "FIGURE ${label}_fanout_violations $fanout"
  return [expr {$slew + $capacitance + $fanout}]
}

# The test enable of each clock gate and its copies is a dont_touch net behind a buffer of its own,
# which repair leaves alone. The raised wire capacitance put some of them over the slew limit, so
# they are freed while repair_design runs, and are dont_touch again after it.
proc clock_gate_enable_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    set loads 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getInst] isDoNotTouch]} {
          incr gates
        }
      }
    }
    if {$loads > 0 && $gates == $loads} {
      lappend nets $net
    }
  }
  return $nets
}

proc banned_instances {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::banned} {
      lappend found $inst
    }
  }
  return $found
}

# FROZEN DATABASE
# Timed first with the update's extraction, so that the ECO's own changes show apart from it.
set frozen_cells [snapshot_cells]
set frozen_nets [snapshot_nets]
extract frozen
report_slack frozen
report_limits frozen
set start_banned [banned_instances]
puts "FIGURE start_banned [llength $start_banned]"

# REPLACEMENT
# A swap keeps the cell where it stands. A group takes the old cell's place, its second cell beside
# the first, and the legalizer then finds free sites for whatever overlaps.
remove_fillers
global_route -start_incremental

set swapped 0
set grouped 0
set group_cells 0
foreach inst $start_banned {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL|R|SRAM)$} $master_name -> function vt]} {
    fail "cannot read the function of $master_name"
  }
  # RVT is barred in the layout and SRAM cells are not read, so both take LVT.
  if {$vt ni {L SL}} {
    set vt L
  }
  if {[dict exists $eco_swaps $function]} {
    set target [$db findMaster [dict get $eco_swaps $function]_ASAP7_75t_$vt]
    if {$target eq "NULL" || ![$inst swapMaster $target]} {
      fail "cannot swap [$inst getName] from $master_name to [dict get $eco_swaps $function]_ASAP7_75t_$vt"
    }
    incr swapped
    continue
  }
  if {![dict exists $eco_groups $function]} {
    fail "no replacement for $master_name"
  }

  set name [$inst getName]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set inner [odb::dbNet_create $block ${name}_eco_net]
  dict set pins @inner $inner
  set cells [dict get $eco_groups $function]
  foreach cell $cells position {0 1} {
    lassign $cell cell_function connections
    set master [$db findMaster ${cell_function}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      fail "no master ${cell_function}_ASAP7_75t_$vt"
    }
    set new [odb::dbInst_create $block $master ${name}_eco_$position]
    foreach {pin source} $connections {
      if {[dict exists $pins $source]} {
        [$new findITerm $pin] connect [dict get $pins $source]
      }
    }
    if {$position == 0} {
      [$new findITerm Y] connect $inner
    } elseif {[dict exists $pins Y]} {
      [$new findITerm Y] connect [dict get $pins Y]
    }
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    incr group_cells
  }
  incr grouped
}
puts "FIGURE swapped $swapped"
puts "FIGURE grouped $grouped"
puts "FIGURE group_cells $group_cells"
global_connect

legalize
set markers [route_and_mend replace [touched_nets $frozen_cells $frozen_nets]]
extract replace
set slack [report_slack replace]
set limits [report_limits replace]

# REPAIR
# Sizing and buffers only, with the ban applied. Cells stay where they stand, and logic is not
# rebuilt, so the netlist keeps the frozen structure. The stronger replacements load their drivers
# more, so slew is repaired with a margin for the wires that routing will add.
# This session's extraction read hold up to 3 ps away from the sign-off's, either way, so hold is
# repaired wherever it lies under the flow's margin of 5 ps. Only those ends are repaired: padding
# every end near the margin took 2,189 buffers on a frozen database that needed none.
set hold_margin 5
set round 0
while {(![meets $slack setup] || ![meets $slack hold $hold_margin] || $limits > 0) && $round < 3} {
  incr round
  set cells_before [snapshot_cells]
  set nets_before [snapshot_nets]
  global_route -start_incremental
  set enable_nets [clock_gate_enable_nets]
  foreach net $enable_nets {
    $net setDoNotTouch 0
  }
  set_mode layout
  repair_design -slew_margin 10 -cap_margin 10
  set_mode func
  foreach net $enable_nets {
    $net setDoNotTouch 1
  }
  if {![meets $slack setup]} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_cell_moves -skip_remap
  }
  if {![meets $slack hold $hold_margin]} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_remap
  }
  global_connect
  legalize
  set markers [route_and_mend repair_$round [touched_nets $cells_before $nets_before]]
  extract repair_$round
  set slack [report_slack repair_$round]
  set limits [report_limits repair_$round]
}
puts "FIGURE repair_rounds $round"
puts "FIGURE router_markers $markers"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set left [banned_instances]
puts "FIGURE end_banned [llength $left]"
if {[llength $left] > 0} {
  fail "[llength $left] banned instances remain, such as [[lindex $left 0] getName]"
}

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R
  DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement

# RESULTS
# The final report and the GDS merge of the flow take the design from here, as from its own fill step.
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
puts "FIGURE eco_seconds [expr {[clock seconds] - $started}]"
if {[meets $slack both] && $limits == 0 && $markers == 0} {
  puts "PASS eco: no banned instance, setup, hold and limits met in both modes at slow and fast on the update's parasitics"
} else {
  puts "INFO eco: $markers router markers, $limits slew, capacitance and fanout violations, and timing as in the figures above after $round repair rounds"
}
