set failures 0
set header_done 0

proc header {} {
  if {!$::header_done} {
    puts "SPARE CHECK"
    set ::header_done 1
  }
}

proc fail {text} {
  header
  incr ::failures
  puts "FAIL spares: $text"
}

# A check that cannot run stops here and fails.
proc abort {text} {
  fail $text
  puts "spare check stopped: $::failures failures"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
  return $::env($name)
}

proc require_number {name} {
  set value [require_env $name]
  if {![string is double -strict $value] || $value <= 0} {
    abort "$name is $value, not a positive number"
  }
  return $value
}

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

# INPUTS
set database [require_env CHECK_DB]
set config_file [require_env SPARE_CONFIG]
set min_clusters [require_number SPARE_MIN_CLUSTERS]
set max_distance [require_number SPARE_MAX_DISTANCE]
set used_ok [expr {[info exists ::env(SPARE_USED_OK)] && $::env(SPARE_USED_OK) eq "1"}]
foreach file [list $database $config_file] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}

read_db $database
header
puts "database: $database"
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PLAN
# Make's line continuations are joined before the settings are read.
set handle [open $config_file]
set text [regsub -all {\\\n\s*} [read $handle] " "]
close $handle
foreach name {SPARE_MIX SPARE_TIE_CELL SPARE_CLOCK_PORT} {
  if {![regexp -line "^\\s*export\\s+$name\\s*\[:?\]?=\\s*(.*?)\\s*\$" $text -> value] || $value eq ""} {
    abort "no line export $name = ... in $config_file"
  }
  set plan($name) $value
}

set mix {}
foreach {kind master_name count} $plan(SPARE_MIX) {
  if {$count eq "" || ![string is integer -strict $count] || $count < 1} {
    abort "SPARE_MIX entry '$kind $master_name $count' is not a kind, master and count"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    abort "master $master_name of kind $kind is not in the database"
  }
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend inputs [$mterm getName]
    }
  }
  dict set mix $kind [dict create master $master_name count $count inputs $inputs \
    sequential [$master isSequential]]
}

lassign $plan(SPARE_TIE_CELL) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
if {$tie_master eq "NULL" || [$tie_master findMTerm $tie_pin] eq "NULL"} {
  abort "tie cell $tie_name with pin $tie_pin is not in the database"
}
set clock_port [$block findBTerm $plan(SPARE_CLOCK_PORT)]
if {$clock_port eq "NULL"} {
  abort "no port $plan(SPARE_CLOCK_PORT) for the spare flops' clock"
}

# The tied inputs of one complete cluster, with every flop's clock on the clock.
set cluster_fanout 0
dict for {kind entry} $mix {
  set tied [llength [dict get $entry inputs]]
  if {[dict get $entry sequential]} {
    incr tied -1
  }
  incr cluster_fanout [expr {$tied * [dict get $entry count]}]
}

# SPARE CELLS BY NAME
set kind_pattern [join [lmap kind [dict keys $mix] { regsub -all {\W} $kind {\\&} }] |]
set clusters [dict create]
set spares {}
set ties [dict create]
set standard_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* [$master getType]]} {
    incr standard_cells
  }

  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^spare_(.+)_tie$} $name -> cluster]} {
    dict lappend ties $cluster $inst
    dict lappend clusters $cluster $inst
  } elseif {[regexp "^spare_(.+?)_($kind_pattern)(\[0-9\]+)\$" $name -> cluster kind index]} {
    lappend spares [list $inst $cluster $kind $index]
    dict lappend clusters $cluster $inst
  } else {
    fail "$name is named as a spare but fits no kind of the mix"
  }
}
if {[llength $spares] == 0} {
  abort "no spare cells (spare_<cluster>_<kind><n>) in the database"
}

# COUNTS
foreach entry $spares {
  lassign $entry inst cluster kind index
  set found($cluster,$kind,$index) $inst
  set expected [dict get $mix $kind master]
  if {[[$inst getMaster] getName] ne $expected} {
    fail "[$inst getName] is a [[$inst getMaster] getName], the mix gives $expected"
  }
  if {$index >= [dict get $mix $kind count]} {
    fail "[$inst getName] is beyond the mix ([dict get $mix $kind count] $kind)"
  }
}

dict for {cluster members} $clusters {
  dict for {kind entry} $mix {
    for {set index 0} {$index < [dict get $entry count]} {incr index} {
      if {![info exists found($cluster,$kind,$index)]} {
        fail "cluster $cluster is missing spare_${cluster}_$kind$index"
      }
    }
  }
  set tie_cells [expr {[dict exists $ties $cluster] ? [dict get $ties $cluster] : {}}]
  if {[llength $tie_cells] != 1} {
    fail "cluster $cluster has [llength $tie_cells] tie cells"
  }
  foreach tie $tie_cells {
    if {[[$tie getMaster] getName] ne $tie_name} {
      fail "[$tie getName] is a [[$tie getMaster] getName], not $tie_name"
    }
  }
}

set cluster_count [dict size $clusters]
set spare_count [llength $spares]
set tie_count 0
dict for {cluster tie_cells} $ties {
  incr tie_count [llength $tie_cells]
}
set families [dict create]
foreach cluster [dict keys $clusters] {
  dict incr families [regsub {[0-9]+$} $cluster {}]
}
puts "clusters: $cluster_count ([join [lmap {family count} $families { list $family $count }] {, }]), at least $min_clusters required"
if {$cluster_count < $min_clusters} {
  fail "$cluster_count clusters, fewer than $min_clusters"
}
puts [format "spare cells: %d and %d tie cells, %d of %d standard cells (%.2f%%)" $spare_count $tie_count \
  [expr {$spare_count + $tie_count}] $standard_cells [expr {100.0 * ($spare_count + $tie_count) / $standard_cells}]]
puts "by type:"
dict for {kind entry} $mix {
  set count [llength [lsearch -all -index 2 -exact $spares $kind]]
  puts [format "  %-8s %-22s %d per cluster, %d found" $kind [dict get $entry master] [dict get $entry count] $count]
}

# PLACEMENT
proc overlaps {box other} {
  expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
    && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}

dict for {cluster members} $clusters {
  foreach inst $members {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus], not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name is outside the core at ([um [$box xMin]], [um [$box yMin]])"
    }
    foreach macro $macros {
      if {[overlaps $box [$macro getBBox]]} {
        fail "$name overlaps macro [$macro getName] at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}

# DONT_TOUCH
# The flops stay free until the tree is built, because the tree builder must move their clock pins
# to its leaves, and are held from then on.
foreach entry $spares {
  lassign $entry inst cluster kind
  set sequential [dict get $mix $kind sequential]
  if {!$sequential && ![$inst isDoNotTouch]} {
    fail "dont_touch is not set on [$inst getName]"
  }
  if {$sequential} {
    set clock_iterm [$inst findITerm CLK]
    set on_port [expr {$clock_iterm ne "NULL" && [$clock_iterm getNet] eq [$clock_port getNet]}]
    if {$on_port && [$inst isDoNotTouch]} {
      fail "dont_touch is set on flop [$inst getName], which the clock tree must reach"
    }
    if {!$on_port && ![$inst isDoNotTouch]} {
      fail "dont_touch is not set on flop [$inst getName], whose clock comes from the tree"
    }
  }
}
dict for {cluster tie_cells} $ties {
  foreach tie $tie_cells {
    if {![$tie isDoNotTouch]} {
      fail "dont_touch is not set on [$tie getName]"
    }
  }
}

# TIE NETS
proc drivers {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      lappend result $iterm
    }
  }
  return $result
}

set fanouts [dict create]
dict for {cluster members} $clusters {
  set net [$block findNet "spare_${cluster}_low"]
  if {$net eq "NULL"} {
    fail "cluster $cluster has no net spare_${cluster}_low"
    continue
  }
  set tie_nets($cluster) $net
  if {![$net isDoNotTouch]} {
    fail "dont_touch is not set on net [$net getName]"
  }
  foreach bterm [$net getBTerms] {
    fail "tie net [$net getName] reaches port [$bterm getName]"
  }

  set driver_names [lmap iterm [drivers $net] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  if {$driver_names ne [list "spare_${cluster}_tie/$tie_pin"]} {
    fail "tie net [$net getName] is driven by [expr {$driver_names eq {} ? {nothing} : [join $driver_names {, }]}]"
  }

  set fanout 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    incr fanout
    set load [[$iterm getInst] getName]
    if {![regexp "^spare_[regsub -all {\W} $cluster {\\&}]_($kind_pattern)\[0-9\]+\$" $load]} {
      fail "tie net [$net getName] reaches $load/[[$iterm getMTerm] getName], not a spare of cluster $cluster"
    }
  }
  dict set fanouts $cluster $fanout
}
foreach net [$block getNets] {
  if {[regexp {^spare_(.+)_low$} [$net getName] -> cluster] && ![dict exists $clusters $cluster]} {
    fail "net [$net getName] belongs to no cluster"
  }
}

# SPARE INPUTS AND OUTPUTS
# A spare with any input off its tie net counts as used. The flop's clock pin is left out here.
proc clock_trace {net port} {
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$bterm eq $port ? $level : "port [$bterm getName]"}]
      }
    }
    set sources [drivers $net]
    if {[llength $sources] != 1} {
      return "[llength $sources] drivers on [$net getName]"
    }
    set inst [[lindex $sources 0] getInst]
    set inputs {}
    set clock_inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      lappend inputs $iterm
      if {[$mterm getSigType] eq "CLOCK"} {
        lappend clock_inputs $iterm
      }
    }
    # A buffer or inverter has one input, a clock gate one clock input.
    if {[llength $clock_inputs] == 1} {
      set next [lindex $clock_inputs 0]
    } elseif {[llength $inputs] == 1} {
      set next [lindex $inputs 0]
    } else {
      return "[$inst getName] ([[$inst getMaster] getName]), not a clock buffer"
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      return "[$inst getName] with its input unconnected"
    }
  }
  return "a chain of more than 64 cells"
}

set used {}
set flop_levels {}
foreach entry $spares {
  lassign $entry inst cluster kind
  set name [$inst getName]
  set sequential [dict get $mix $kind sequential]
  set tie_net [expr {[info exists tie_nets($cluster)] ? $tie_nets($cluster) : "NULL"}]
  set tied {}
  set off_tie {}
  set output ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] ne "INPUT"} {
      set output $iterm
      continue
    }
    if {$net eq "NULL"} {
      fail "$name/$pin is unconnected"
      continue
    }
    if {$sequential && [$mterm getSigType] eq "CLOCK"} {
      set level [clock_trace $net $clock_port]
      if {[string is integer -strict $level]} {
        lappend flop_levels $level
      } else {
        fail "$name/$pin is on [$net getName], not reached from port [$clock_port getName]: $level"
      }
      continue
    }
    if {$net eq $tie_net} {
      lappend tied $pin
    } else {
      lappend off_tie "$pin on [$net getName]"
    }
  }

  if {$output eq ""} {
    abort "$name has no output pin"
  }
  set output_net [$output getNet]
  if {$off_tie eq ""} {
    if {$output_net ne "NULL"} {
      fail "$name/[[$output getMTerm] getName] drives [$output_net getName] while its inputs are tied"
    }
    continue
  }

  lappend used [list $cluster $kind $name]
  if {!$used_ok} {
    fail "$name is used ([join $off_tie {, }]), and SPARE_USED_OK is not set"
    continue
  }
  if {$tied ne ""} {
    fail "$name is used, but leaves [join $tied {, }] on the tie net"
  }
  set loads 0
  if {$output_net ne "NULL"} {
    set loads [expr {[llength [$output_net getBTerms]] + [llength [$output_net getITerms]] - 1}]
  }
  if {$loads < 1} {
    fail "$name is used, but its output drives no load"
  }
}

puts [format "tie nets: fan-out %s per cluster, %d for a complete unused cluster" \
  [join [lsort -integer -unique [dict values $fanouts]] /] $cluster_fanout]
set flops [lmap entry $spares { if {![dict get $mix [lindex $entry 2] sequential]} continue; set entry }]
if {[llength $flop_levels] > 0} {
  puts [format "spare flops: %d of %d with the clock from port %s, %s cells from the port" \
    [llength $flop_levels] [llength $flops] [$clock_port getName] [join [lsort -integer -unique $flop_levels] /]]
}

# USED SPARES
if {$used_ok} {
  puts "spares used: [llength $used]"
  dict for {kind entry} $mix {
    set count [llength [lsearch -all -index 1 -exact $used $kind]]
    set total [llength [lsearch -all -index 2 -exact $spares $kind]]
    if {$count > 0} {
      set where [lsort -unique [lmap item [lsearch -all -inline -index 1 -exact $used $kind] { lindex $item 0 }]]
      puts [format "  %-8s %d used (%s), %d left" $kind $count [join $where {, }] [expr {$total - $count}]]
    } else {
      puts [format "  %-8s 0 used, %d left" $kind $total]
    }
  }
}

# CLUSTERS
# Spread is the largest distance of a member from the cluster's centre, after legalization.
puts "by cluster:"
dict for {cluster members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  set spread 0
  set farthest ""
  foreach inst $members {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    if {$distance >= $spread} {
      set spread $distance
      set farthest [$inst getName]
    }
  }
  set fanout [expr {[dict exists $fanouts $cluster] ? [dict get $fanouts $cluster] : "-"}]
  puts [format "  %-9s at (%6s, %6s) %3d cells, tie fan-out %2s, spread %5s um (%s)" $cluster [um $cx] [um $cy] \
    [expr {[llength $members] - 1}] $fanout [um $spread] $farthest]
}

# DISTANCE TO THE NEAREST SPARE
# Every point of the core outside the macros, on a 2 um grid, to the nearest spare of each kind,
# measured along x and y as a wire would run.
set step [expr {2 * $dbu}]
set macro_boxes [lmap macro $macros { set box [$macro getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set samples {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    set covered 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend samples $x $y
    }
  }
}
puts "distance to the nearest spare, over [expr {[llength $samples] / 2}] points of the core outside the macros, limit $max_distance um:"

dict for {kind entry} $mix {
  set points {}
  foreach item [lsearch -all -inline -index 2 -exact $spares $kind] {
    set inst [lindex $item 0]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
    set box [$inst getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]
  }
  if {$points eq ""} {
    fail "no placed spare of kind $kind"
    continue
  }
  set worst -1
  foreach {x y} $samples {
    set nearest {}
    foreach {px py pname} $points {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_name $pname
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y $nearest_name]
    }
  }
  lassign $worst_point x y pname
  puts [format "  %-8s %6s um at (%s, %s) to %s" $kind [um $worst] [um $x] [um $y] $pname]
  if {$worst > $max_distance * $dbu} {
    fail "[um $worst] um from ([um $x], [um $y]) to the nearest $kind, over $max_distance um"
  }
}

# RESULT
if {$failures > 0} {
  puts "spare check: $failures failures"
  exit 1
}
puts "PASS spares"
