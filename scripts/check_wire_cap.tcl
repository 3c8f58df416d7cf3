# Run by scripts/check_wire_cap.sh, which sets CHECK_DEF, CHECK_SDC, CHECK_WORK and CHECK_PARASITICS.
foreach name {CHECK_DEF CHECK_SDC CHECK_WORK CHECK_PARASITICS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL wire_cap: $name is not set"
    exit 1
  }
}
set work $::env(CHECK_WORK)
set parasitics $::env(CHECK_PARASITICS)
set platform $::env(FLOW_HOME)/platforms/asap7
set set_rc_file $platform/setRC.tcl
set rules_file $platform/rcx_patterns.rules
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SDC) $set_rc_file $rules_file] {
  if {![file isfile $file]} {
    puts "FAIL wire_cap: $file is no file"
    exit 1
  }
}

proc fail {message} {
  puts "FAIL wire_cap: $message"
  exit 1
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}

# KIT UPDATE
# Wire capacitance rises by 10% on M1 to M4 and by 5% on M5 to M7. Resistance is unchanged.
proc update_factor {level} {
  if {$level >= 1 && $level <= 4} { return 1.10 }
  if {$level >= 5 && $level <= 7} { return 1.05 }
  return 1.0
}

# Layer values of the placement estimate. The signal and clock averages of set_wire_rc rise by the
# capacitance-weighted factor of the routing layers, M2 to M7.
set lines {}
set layer_cap [dict create]
foreach line [read_lines $set_rc_file] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+(\S+)} $line -> level capacitance]} {
    dict set layer_cap $level $capacitance
    set scaled [format %.6E [expr {$capacitance * [update_factor $level]}]]
    regsub -- {-capacitance\s+\S+} $line "-capacitance $scaled" line
  }
  lappend lines $line
}
foreach level {1 2 3 4 5 6 7} {
  if {![dict exists $layer_cap $level]} {
    fail "$set_rc_file sets no capacitance for M$level"
  }
}
set nominal 0.0
set raised 0.0
foreach level {2 3 4 5 6 7} {
  set nominal [expr {$nominal + [dict get $layer_cap $level]}]
  set raised [expr {$raised + [dict get $layer_cap $level] * [update_factor $level]}]
}
set average_factor [expr {$raised / $nominal}]
set wire_lines 0
set updated_rc {}
foreach line $lines {
  if {[regexp {^\s*set_wire_rc\s.*-capacitance\s+(\S+)} $line -> capacitance]} {
    regsub -- {-capacitance\s+\S+} $line "-capacitance [format %.6E [expr {$capacitance * $average_factor}]]" line
    incr wire_lines
  }
  lappend updated_rc $line
}
if {$wire_lines != 2} {
  fail "$set_rc_file has $wire_lines set_wire_rc lines, expected the signal and clock lines"
}
set updated_rc_file $work/setRC_update.tcl
write_lines $updated_rc_file $updated_rc
puts [format "FIGURE wire_cap_average_factor %.4f" $average_factor]

# Extraction rules. Under a header 'Metal N OVER|UNDER|DIAGUNDER|OVERUNDER ...' each row holds
# distance, coupling capacitance, fringe capacitance and resistance; the RESOVER tables hold resistance only.
set level 0
set table ""
set scaled_rows [dict create]
set updated_rules {}
foreach line [read_lines $rules_file] {
  regexp {^\s*Metal\s+(\d+)\s+(\w+)} $line -> level table
  if {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line distance coupling fringe resistance
    set factor [update_factor $level]
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    dict incr scaled_rows $level
  }
  lappend updated_rules $line
}
foreach level {1 2 3 4 5 6 7} {
  if {![dict exists $scaled_rows $level]} {
    fail "$rules_file has no capacitance rows for M$level"
  }
}
set updated_rules_file $work/rcx_update.rules
write_lines $updated_rules_file $updated_rules
puts "INFO updated copies: $updated_rc_file, $updated_rules_file"

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

read_def $::env(CHECK_DEF)
# A routed layout has its clock tree, so the constraints propagate the clocks.
set ::clock_tree_built [expr {$parasitics eq "extract"}]
read_sdc $::env(CHECK_SDC)

# TIMING
proc report_timing_figures {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set wns [sta::format_time [sta::worst_slack_scene $scene $min_max] 2]
      set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 2]
      if {![string is double -strict $wns] || ![string is double -strict $tns]} {
        fail "no $check slack at the $corner corner"
      }
      puts "FIGURE ${label}_${corner}_${check}_wns_ps $wns"
      puts "FIGURE ${label}_${corner}_${check}_tns_ps $tns"
      set ::slack($label,$corner,$check) $wns
    }
  }
}

if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  foreach {label rules} [list kit $rules_file update $updated_rules_file] {
    extract_parasitics -ext_model_file $rules
    write_spef $work/$label.spef
    read_spef -corner slow $work/$label.spef
    read_spef -corner fast $work/$label.spef
    report_timing_figures $label
  }
  set judged {setup hold}
} elseif {$parasitics eq "placement"} {
  puts "INFO placed layout: wires estimated from placement with the layer values, clocks ideal"
  foreach {label rc} [list kit $set_rc_file update $updated_rc_file] {
    source $rc
    estimate_parasitics -placement
    report_timing_figures $label
  }
  # Hold is repaired after the clock tree is built, so a placed layout is judged on setup alone.
  set judged {setup}
} else {
  fail "unknown parasitics '$parasitics'"
}

# RESULT
set misses {}
foreach corner {slow fast} {
  foreach check {setup hold} {
    set change [expr {$::slack(update,$corner,$check) - $::slack(kit,$corner,$check)}]
    puts [format "FIGURE update_%s_%s_wns_change_ps %.2f" $corner $check $change]
    if {$check in $judged && $::slack(update,$corner,$check) < 0} {
      lappend misses "$check WNS $::slack(update,$corner,$check) ps at $corner"
    }
  }
}
if {[llength $misses] == 0} {
  puts "PASS wire_cap: [join $judged { and }] met at slow and fast with the update's wire capacitance ($parasitics)"
} else {
  puts "FAIL wire_cap: [join $misses {, }] with the update's wire capacitance ($parasitics)"
  exit 1
}
