# Run by scripts/check_wire_cap.sh, which sets CHECK_DEF, CHECK_SDC, CHECK_UPDATE, CHECK_WORK and
# CHECK_PARASITICS. CHECK_UPDATE is the folder of scripts/kit_update.tcl.
foreach name {CHECK_DEF CHECK_SDC CHECK_UPDATE CHECK_WORK CHECK_PARASITICS FLOW_HOME} {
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
set updated_rc_file $::env(CHECK_UPDATE)/setRC.tcl
set updated_rules_file $::env(CHECK_UPDATE)/rcx_patterns.rules
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SDC) $set_rc_file $rules_file $updated_rc_file $updated_rules_file] {
  if {![file isfile $file]} {
    puts "FAIL wire_cap: $file is no file"
    exit 1
  }
}

proc fail {message} {
  puts "FAIL wire_cap: $message"
  exit 1
}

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
