# Run as: openroad -exit -no_init scripts/placement_image.tcl, with REPORT_DEF and PLACEMENT_TABLE.
# scripts/placement_image.py draws the table that this script writes.
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(REPORT_DEF)
source [file join [file dirname [info script]] .. flow scripts macro_query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $dbu}] }
}

# MACRO LABELS
set macros [find_cwb_macros]
set macro_label [dict create]
dict for {key inst} [dict get $macros data] {
  lassign [split $key ,] quarter pair
  dict set macro_label $inst "ways [expr {2 * $pair}]-[expr {2 * $pair + 1}] q$quarter"
}
dict for {way inst} [dict get $macros tag] {
  dict set macro_label $inst "tag way $way"
}

# UNITS OF NAMED CELLS
# The netlist is flat, and registers, clock gates and tie cells keep the name of the unit instance.
set cells {}
set frontier {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" && ![string match CORE_TIE* $type]} continue
  lappend cells $inst
  if {[string match spare_* [$inst getName]]} {
    set unit($inst) spare
  } elseif {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> name]} {
    set unit($inst) $name
    lappend frontier $inst
  }
}
set named [llength $frontier]

# UNITS OF SYNTHESIZED AND INSERTED CELLS
# Each round gives a cell the most common unit among its assigned neighbours on signal nets. Clock
# nets, and the scan input and scan enable pins, are left out because the clock tree, the chains and
# the scan enable tree cross every unit.
set max_depth 6
set skipped_pins {SE SI}
for {set depth 1} {$depth <= $max_depth && [llength $frontier] > 0} {incr depth} {
  array unset visited
  array unset votes
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [info exists visited($net)]} continue
      set visited($net) 1
      if {[$net getSigType] ne "SIGNAL"} continue

      set found {}
      set open {}
      foreach member [$net getITerms] {
        if {[[$member getMTerm] getName] in $skipped_pins} continue
        set other [$member getInst]
        if {[info exists unit($other)]} {
          lappend found $unit($other)
        } elseif {[[$other getMaster] getType] eq "CORE"} {
          lappend open $other
        }
      }
      foreach other $open {
        foreach name $found {
          incr votes($other,$name)
        }
      }
    }
  }

  set best [dict create]
  foreach key [lsort [array names votes]] {
    lassign [split $key ,] other name
    if {![dict exists $best $other] || $votes($key) > [lindex [dict get $best $other] 1]} {
      dict set best $other [list $name $votes($key)]
    }
  }
  set frontier {}
  dict for {other choice} $best {
    set unit($other) [lindex $choice 0]
    lappend frontier $other
  }
  puts "round $depth: [llength $frontier] cells assigned"
}

# TABLE
set table [open $::env(PLACEMENT_TABLE) w]
puts $table "die [box_um [$block getDieArea]]"
puts $table "core [box_um [$block getCoreArea]]"
dict for {inst label} $macro_label {
  puts $table "macro [box_um [$inst getBBox]] $label"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $table "pin [box_um [$pin getBBox]] [$bterm getName]"
  }
}

set count [dict create]
foreach inst $cells {
  set name [expr {[info exists unit($inst)] ? $unit($inst) : "none"}]
  dict incr count $name
  puts $table "cell [box_um [$inst getBBox]] $name"
}
close $table

puts "PLACEMENT TABLE"
puts "named cells: $named"
dict for {name number} $count {
  puts [format "%-14s %6d" $name $number]
}
