# MACRO CLOCKS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own next to its clock pins. The buffer hangs on the tree net,
# on the way from the root to the registers that drive the macro's inputs, whose arrival puts the
# macro MACRO_CLOCK_LEAD ahead of those registers at the corner where that lead is smallest.
set block [ord::get_db_block]
set lead_target $::env(MACRO_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]

# With MACRO_CLOCK_TAP, each macro's buffer is driven by a tap buffer of that master placed at the
# driver of the tree net it hangs on, so the tree net carries one nearby input and not the long wire
# to the macro. Hung directly, four macro buffers on one net of release 1.1's tree slowed its edge to
# 87 ps and made 300 registers of the west slice 30 ps late.
set tap_master ""
if {[info exists ::env(MACRO_CLOCK_TAP)] && $::env(MACRO_CLOCK_TAP) ne ""} {
  set tap_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_TAP)]
}
set scenes [lmap scene [sta::scenes] { $scene name }]

# The rising-edge arrival at a pin, midway between early and late, for each scene.
proc clock_arrival {pin scenes} {
  set arrivals {}
  foreach scene $scenes {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 51 "no rising clk arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The nets from the clk port down to a register's clock pin that carry its clock ungated and upright.
proc tree_path {register_pin} {
  set net [$register_pin getNet]
  set path {}
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {!$inverted} { set path [linsert $path 0 $net] }
    if {[llength [$net getBTerms]] > 0} { return $path }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      # A clock gate: the nets below it are gated.
      set path {}
    }
    set next ""
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin "[$cell getName]/[[$iterm getMTerm] getName]"]
      if {[sta::is_clock $pin]} { set next $iterm }
    }
    if {$next eq ""} { return {} }
    set net [$next getNet]
  }
  return {}
}

# CLOCK PINS BY MACRO
set by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend by_macro $inst_name $pin_name
}

# EACH MACRO
set index 0
dict for {inst_name pin_names} $by_macro {
  set inst [$block findInst $inst_name]

  # Registers that drive the macro's inputs
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta::find_pin "$inst_name/[[$iterm getMTerm] getName]"]
    }
  }
  set register_pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { lappend register_pins $pin }
  }
  if {[llength $register_pins] == 0} {
    utl::error FLW 52 "no register drives macro $inst_name"
  }
  set register_arrival {}
  foreach scene $scenes { lappend register_arrival {} }
  foreach pin $register_pins {
    set index_scene 0
    foreach arrival [clock_arrival $pin $scenes] {
      lset register_arrival $index_scene [concat [lindex $register_arrival $index_scene] $arrival]
      incr index_scene
    }
  }
  set register_mean [lmap values $register_arrival { mean $values }]

  # Candidate nets: every ungated buffered net on the way to the driving registers
  set candidates {}
  foreach pin $register_pins {
    foreach net [tree_path [sta::sta_to_db_pin $pin]] {
      if {$net ni $candidates && [llength [$net getBTerms]] == 0} { lappend candidates $net }
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 53 "the registers of macro $inst_name have no buffered clock net"
  }
  set net_arrival [dict create]
  foreach net $candidates {
    set driver [$net getFirstOutput]
    dict set net_arrival $net [clock_arrival [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $scenes]
  }

  # Buffer at the clock pins
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set macro_net [odb::dbNet_create $block "macro_clock_$index"]
  $macro_net setSigType CLOCK
  set x 0
  set y 0
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    $iterm connect $macro_net
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $pin_names]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $pin_names]}]
  }
  [$buffer findITerm Y] connect $macro_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set macro_pin [sta::find_pin "$inst_name/[lindex $pin_names 0]"]

  # Tap buffer
  set input [$buffer findITerm A]
  if {$tap_master ne ""} {
    set tap [odb::dbInst_create $block $tap_master "macro_clock_tap_$index"]
    set tap_net [odb::dbNet_create $block "macro_clock_tap_net_$index"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $input connect $tap_net
    set input [$tap findITerm A]
  }

  # Tree net: the buffer's own delay is measured on a first net, and the nets whose arrival then
  # comes nearest the lead are tried in turn.
  set tried {}
  set best ""
  set best_gap 1e9
  set offsets [lmap scene $scenes { expr 15.0 }]
  for {set trial 0} {$trial < 8} {incr trial} {
    set ranked {}
    foreach net $candidates {
      if {$net in $tried} continue
      set leads [lmap register $register_mean arrival [dict get $net_arrival $net] offset $offsets {
        expr {$register - $arrival - $offset}
      }]
      lappend ranked [list [expr {abs([tcl::mathfunc::min {*}$leads] - $lead_target)}] $net]
    }
    if {[llength $ranked] == 0} break
    set net [lindex [lsort -real -index 0 $ranked] 0 1]
    lappend tried $net
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    if {$tap_master ne ""} {
      $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
      $tap setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    set macro_arrival [clock_arrival $macro_pin $scenes]
    set offsets [lmap macro $macro_arrival arrival [dict get $net_arrival $net] { expr {$macro - $arrival} }]
    set leads [lmap register $register_mean macro $macro_arrival { expr {$register - $macro} }]
    set gap [expr {abs([tcl::mathfunc::min {*}$leads] - $lead_target)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
      set best_leads $leads
    }
    if {$best_gap < 3.0} break
  }
  $input disconnect
  $input connect $best
  if {$tap_master ne ""} {
    $tap setLocation {*}[[[$best getFirstOutput] getInst] getLocation]
  }
  puts [format "Macro clock %s: %d pins on %s, %d driving registers, lead %s ps" $inst_name \
    [llength $pin_names] [$best getName] [llength $register_pins] \
    [join [lmap scene $scenes lead $best_leads { format "%s %.1f" $scene $lead }] ", "]]
  incr index
}
estimate_parasitics -placement
