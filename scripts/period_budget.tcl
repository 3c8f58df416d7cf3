# Run as: openroad -exit -no_init scripts/period_budget.tcl, with REPORT_DEF, REPORT_SPEF (the slow
# corner's), optional REPORT_SDC (default constraints/func.sdc) and REPORT_GROUPS (default 10). The
# constraints read CLK_PERIOD, LINK_DELAY and SNOOP_DELAY from the environment.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sdc_file [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]
set group_count [expr {[info exists ::env(REPORT_GROUPS)] ? $::env(REPORT_GROUPS) : 10}]
set macro_names {fakeram_256x128 fakeregfile_128x64}

# LIBRARIES AND LAYOUT
foreach threshold {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_SS_nldm_2*]] 0]
  }
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(REPORT_SPEF)

# ENDPOINT GROUPS
# An endpoint's group is its register or port name without bit and entry indices, so that the 64
# bits of one pipeline word count once.
proc endpoint_group {name} {
  regsub {\$_[A-Z_]+_$} $name {} name
  regsub {/[A-Z0-9]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

set worst [dict create]
# Paths under set_max_delay (the reset synchronizer and the clock crossings) are left out, since
# they are bounded apart from the clock edges.
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  if {[$path_end is_path_delay]} continue
  set endpoint [get_full_name [[$path_end path] pin]]
  set group [endpoint_group $endpoint]
  if {![dict exists $worst $group]} {
    dict set worst $group [list $endpoint [expr {[$path_end slack] * 1e12}] 0 [get_name [$path_end target_clk]]]
  }
  lassign [dict get $worst $group] first slack count clock
  dict set worst $group [list $first $slack [expr {$count + 1}] $clock]
}
if {[dict size $worst] == 0} {
  puts "ERROR: no constrained endpoint"
  exit 1
}
set groups [lsort -real -index 2 [lmap {group entry} $worst {list $group {*}$entry}]]

# PATH BREAKDOWN
# The worst path of each group is split from its report: the first arc of a macro startpoint is the
# macro's access, other output pins are logic, input pins are wire. Delays carry the late derate,
# whose share is listed apart. Skew is the launch clock's arrival less the capture clock's, less the
# reconvergence credit.
proc pin_is_driver {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  return [expr {[get_property $pin direction] eq "output"}]
}

puts "PERIOD BUDGET"
puts [format "%-48s %5s %8s %7s %7s %7s %7s %7s %7s %7s %7s" group count slack external macro logic wire derate skew setup uncert]
foreach entry [lrange $groups 0 [expr {$group_count - 1}]] {
  lassign $entry group endpoint slack count clock
  set endpoint_pin [sta::find_pin $endpoint]
  sta::redirect_string_begin
  report_checks -path_delay max -to $endpoint_pin -path_group $clock -format full_clock_expanded -fields {input_pin}
  set report [sta::redirect_string_end]
  if {![string match "*data arrival time*" $report]} {
    puts "ERROR: no path report for $endpoint"
    exit 1
  }
  set section launch
  set launch_latency 0.0
  set capture_latency 0.0
  set external 0.0
  set macro 0.0
  set logic 0.0
  set wire 0.0
  set crpr 0.0
  set setup 0.0
  set uncertainty 0.0
  set data_started 0
  set first_arc 1
  set start ""
  regexp {Startpoint: (\S+)} $report -> start
  foreach line [split $report \n] {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(.*)$} $line -> delay time rest] == 0} continue
    if {$section eq "capture"} {
      if {[string match "*clock reconvergence pessimism*" $rest]} {
        set crpr $delay
      } elseif {[string match "*library setup time*" $rest]} {
        set setup [expr {-$delay}]
      } elseif {[string match "*clock uncertainty*" $rest]} {
        set uncertainty [expr {-$delay}]
      } elseif {[regexp {^[\^v] \S+/(CLK|clk)\s} $rest]} {
        set capture_latency $time
      } elseif {[string match "*output external delay*" $rest]} {
        set external [expr {-$delay}]
      } elseif {[string match "*clock network delay*" $rest] || [string match "*clock source latency*" $rest]} {
        set capture_latency $time
      }
      continue
    }
    if {[string match "*input external delay*" $rest]} {
      set launch_latency [expr {$time - $delay}]
      set external $delay
      set data_started 1
      set first_arc 0
      continue
    }
    if {[regexp {^[\^v] (\S+)\s*(\((\S+)\))?} $rest -> pin - cell] == 0} continue
    if {!$data_started} {
      if {[regexp {/(CLK|clk)$} $pin] && [regexp {^(SDF|DFF|DLL)} $cell] || $cell in $::macro_names} {
        set launch_latency $time
        set data_started 1
      }
      continue
    }
    if {$cell eq "in" || [pin_is_driver $pin]} {
      if {$first_arc && $cell in $::macro_names} {
        set macro [expr {$macro + $delay}]
      } else {
        set logic [expr {$logic + $delay}]
      }
      set first_arc 0
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  set macro_derate [expr {$macro * 0.10 / 1.10}]
  set derate [expr {($logic + $wire) * 0.05 / 1.05 + $macro_derate}]
  set skew [expr {$launch_latency - ($capture_latency - [get_property [get_clocks clk] period]) - $crpr}]
  puts [format "%-48s %5d %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $group $count $slack $external $macro $logic $wire $derate $skew $setup $uncertainty]
  puts "  from [endpoint_group $start]"
}
