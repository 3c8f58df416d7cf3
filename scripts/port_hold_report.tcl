# Run as: openroad -exit -no_init scripts/port_hold_report.tcl, with REPORT_DEF, REPORT_SPEF and
# REPORT_SDC (default constraints/func.sdc). The fast corner is loaded alone, because with several
# corners in one session the fast corner can take slow clock arrivals.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeregfile_128x64}
set sdc_file [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]

foreach name {REPORT_DEF REPORT_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts stderr "port_hold_report: $name is unset or not readable"
    exit 1
  }
}

# LIBRARIES AT FF
foreach threshold {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_FF_nldm_2*]] 0]
  }
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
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

# HOLD OF EACH INPUT PORT PATH
# Required time holds the capture clock, uncertainty and hold time against the reference register;
# arrival holds the port's buffers and wire.
set groups [dict create]
foreach port [get_ports {eng_* link_* snp_*}] {
  if {[get_property $port direction] ne "input"} continue
  regexp {^(eng|link|snp)_} [get_full_name $port] -> group
  foreach path [find_timing_paths -path_delay min -from $port -group_path_count 1] {
    if {[$path is_unconstrained]} continue
    dict lappend groups $group [list [$path slack] [$path data_arrival_time] [$path data_required_time]]
  }
}

# BUFFER CHAINS FROM EACH PORT
# Hold buffers (hold*) between a port and the first logic, and the distance to that logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc chain_walk {net} {
  set buffers 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads $inst
      continue
    }
    if {[string match hold* [$inst getName]]} { incr buffers }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [chain_walk [$output getNet]] more_buffers more_loads
        incr buffers $more_buffers
        lappend loads {*}$more_loads
      }
    }
  }
  return [list $buffers $loads]
}
set buffer_counts [dict create eng 0 link 0 snp 0]
set distances [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {![regexp {^(eng|link|snp)_} [$bterm getName] -> group]} continue
  lassign [$bterm getFirstPinLocation] found port_x port_y
  lassign [chain_walk [$bterm getNet]] buffers loads
  dict incr buffer_counts $group $buffers
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    dict lappend distances $group [expr {double(abs($load_x - $port_x) + abs($load_y - $port_y)) / $dbu}]
  }
}

puts "PORT HOLD AT FF [file tail $::env(REPORT_DEF)]"
puts [format "%-5s %6s %10s %10s %12s %13s %12s %13s" group paths "mean slack" "min slack" "mean arrival" "mean required" "hold buffers" "distance (um)"]
dict for {group rows} $groups {
  set count [llength $rows]
  set slack 0.0
  set arrival 0.0
  set required 0.0
  set least 1.0
  foreach row $rows {
    lassign $row path_slack path_arrival path_required
    set slack [expr {$slack + $path_slack}]
    set arrival [expr {$arrival + $path_arrival}]
    set required [expr {$required + $path_required}]
    set least [expr {min($least, $path_slack)}]
  }
  set distance 0.0
  foreach value [dict get $distances $group] {
    set distance [expr {$distance + $value}]
  }
  set distance [expr {$distance / [llength [dict get $distances $group]]}]
  puts [format "%-5s %6d %10.1f %10.1f %12.1f %13.1f %12d %13.1f" $group $count [expr {$slack / $count * 1e12}] \
    [expr {$least * 1e12}] [expr {$arrival / $count * 1e12}] [expr {$required / $count * 1e12}] \
    [dict get $buffer_counts $group] $distance]
}
