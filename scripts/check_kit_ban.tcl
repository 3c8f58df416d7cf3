# Run by the kit-update-check target, which sets KIT_UPDATE_DIR and CHECK_NETLIST.
foreach name {KIT_UPDATE_DIR CHECK_NETLIST FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL kit_ban: $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set update $::env(KIT_UPDATE_DIR)
foreach file [list $update/banned_cells.txt $update/dont_use.tcl $::env(CHECK_NETLIST)] {
  if {![file isfile $file]} {
    puts "FAIL kit_ban: $file is no file"
    exit 1
  }
}
set handle [open $update/banned_cells.txt]
set banned [read $handle]
close $handle

# A small netlist of gates whose weaker drives the update bans. With slack to spare, power recovery
# sizes them down, and with a short clock, setup repair sizes them up again.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*] {
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design kit_ban
source $update/dont_use.tcl

initialize_floorplan -die_area {0 0 20 20} -core_area {1 1 19 19} -site asap7sc7p5t
make_tracks
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.5
detailed_placement
source $platform/setRC.tcl
estimate_parasitics -placement

proc masters {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

proc count_banned {label start} {
  set changed 0
  set picked {}
  dict for {name master} [masters] {
    if {![dict exists $start $name] || $master ne [dict get $start $name]} {
      incr changed
    }
    if {$master in $::banned} {
      lappend picked "$name $master"
    }
  }
  puts "FIGURE ${label}_resized $changed"
  puts "FIGURE ${label}_banned [llength $picked]"
  foreach entry $picked {
    puts "INFO $label picked $entry"
  }
  return [list $changed [llength $picked]]
}

# POWER RECOVERY
set start [masters]
create_clock -name clk -period 2000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b c d}]
set_output_delay 0 -clock clk [get_ports y]
repair_timing -recover_power 100
repair_design
lassign [count_banned recovery $start] recovery_changed recovery_banned

# SETUP REPAIR
set start [masters]
create_clock -name clk -period 150 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b c d}]
set_output_delay 0 -clock clk [get_ports y]
repair_timing -setup
lassign [count_banned setup $start] setup_changed setup_banned

if {$recovery_changed == 0 || $setup_changed == 0} {
  puts "FAIL kit_ban: the repair changed no cell ($recovery_changed in recovery, $setup_changed in setup), so it tested nothing"
  exit 1
}
if {$recovery_banned + $setup_banned > 0} {
  puts "FAIL kit_ban: the repair picked banned masters ($recovery_banned in recovery, $setup_banned in setup)"
  exit 1
}
puts "PASS kit_ban: repair resized $recovery_changed and $setup_changed cells and picked no banned master"
