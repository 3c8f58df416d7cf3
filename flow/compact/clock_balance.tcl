# CLOCK BALANCE ON EXTRACTED WIRES
# The builder balances the tree on estimated wires, and the routed upper levels come out 11 to 21 ps
# faster than estimated, differently on each branch. After detailed routing, the tree's buffers and
# gates are therefore moved between Vt flavours on extracted arrivals: a cell above the earliest
# registers goes to RVT, one above the latest to SLVT. The flavours share footprint and pins, so no
# wire changes. A cell is swapped only while its registers stay inside the current spread.
# The flow sources this inside a procedure, so the names that the procedures below share are global.
global db block goal sink_names sink_pins registers_below path_of swapped
set db [ord::get_db]
set block [ord::get_db_block]
set goal $::env(CLOCK_BALANCE_GOAL)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(RESULTS_DIR)/5_2_balance.spef
write_spef $spef_file
read_spef $spef_file

# REGISTERS AND THEIR TREE CELLS
set sink_names {}
set sink_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match fake* $master] || [string match ICG* $master]} continue
  lappend sink_names [get_full_name $pin]
  lappend sink_pins $pin
}
set registers_below [dict create]
set path_of [dict create]
foreach name $sink_names pin $sink_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      set path [linsert $path 0 [$cell getName]]
      set input [$cell findITerm A]
    } elseif {[string match ICG* $master]} {
      set path [linsert $path 0 [$cell getName]]
      set input [$cell findITerm CLK]
    } elseif {[string match INV* $master]} {
      set input [$cell findITerm A]
    } else {
      break
    }
    set net [$input getNet]
  }
  dict set path_of $name $path
  foreach cell_name $path { dict lappend registers_below $cell_name $name }
}

# Late arrival at the slow corner and early arrival at the fast one, for every register.
proc arrivals {} {
  set slow {}
  set fast {}
  foreach pin $::sink_pins {
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  return [list $slow $fast]
}

proc range {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# One swap at one end of the spread, on the path of one of its 30 outermost registers at the corner
# named, the one whose spread is further over the goal.
proc swap_one {end corner slow fast} {
  global sink_names path_of registers_below swapped block db
  set arrival [dict create]
  foreach name $sink_names s $slow f $fast { dict set arrival $name [list $s $f] }
  lassign [range $slow] slow_min slow_max
  lassign [range $fast] fast_min fast_max
  set ranked [lsort -real -index 0 [lmap name $sink_names value [set $corner] { list $value $name }]]
  if {$end eq "early"} {
    set outermost [lrange $ranked 0 29]
    set flavour R
  } else {
    set outermost [lreverse [lrange $ranked end-29 end]]
    set flavour SL
  }
  # A swap moves a cell's registers by up to 8 ps at SS and 5 ps at FF.
  foreach entry $outermost {
    foreach cell_name [dict get $path_of [lindex $entry 1]] {
      if {[dict exists $swapped $cell_name]} continue
      set cell [$block findInst $cell_name]
      set master [[$cell getMaster] getName]
      if {![string match *_ASAP7_75t_L $master]} continue
      lassign [range [lmap name [dict get $registers_below $cell_name] { lindex [dict get $arrival $name] 0 }]] low_slow high_slow
      lassign [range [lmap name [dict get $registers_below $cell_name] { lindex [dict get $arrival $name] 1 }]] low_fast high_fast
      if {$end eq "early" && ($high_slow + 8.0 > $slow_max - 1.0 || $high_fast + 5.0 > $fast_max - 0.5)} continue
      if {$end eq "late" && ($low_slow - 8.0 < $slow_min + 1.0 || $low_fast - 5.0 < $fast_min + 0.5)} continue
      set new_master [$db findMaster [regsub {_L$} $master "_$flavour"]]
      if {$new_master eq "NULL"} continue
      # Gate copies are held as placed, which also bars a change of master.
      set held [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $cell swapMaster $new_master
      $cell setDoNotTouch $held
      dict set swapped $cell_name $flavour
      return 1
    }
  }
  return 0
}

# SWAPS
set swapped [dict create]
lassign [arrivals] slow fast
lassign [range $slow] slow_min slow_max
lassign [range $fast] fast_min fast_max
puts [format "Clock balance: registers spread over %.1f ps at SS and %.1f ps at FF before" \
  [expr {$slow_max - $slow_min}] [expr {$fast_max - $fast_min}]]
for {set round 0} {$round < 200} {incr round} {
  lassign [range $slow] slow_min slow_max
  lassign [range $fast] fast_min fast_max
  if {$slow_max - $slow_min <= $goal && $fast_max - $fast_min <= $goal} break
  set corner [expr {$slow_max - $slow_min >= $fast_max - $fast_min ? "slow" : "fast"}]
  set early [swap_one early $corner $slow $fast]
  if {$early} { lassign [arrivals] slow fast }
  set late [swap_one late $corner $slow $fast]
  if {!$early && !$late} break
  lassign [arrivals] slow fast
}
lassign [range $slow] slow_min slow_max
lassign [range $fast] fast_min fast_max
set to_rvt [llength [lsearch -all [dict values $swapped] R]]
set to_slvt [llength [lsearch -all [dict values $swapped] SL]]
puts [format "Clock balance: %d cells to RVT and %d to SLVT, registers spread over %.1f ps at SS and %.1f ps at FF" \
  $to_rvt $to_slvt [expr {$slow_max - $slow_min}] [expr {$fast_max - $fast_min}]]
