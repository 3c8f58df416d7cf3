lassign $argv out_dir sdc_file   ;# then the RTL sources
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# LIBRARIES
# Slow corner, LVT for every gate that synthesis picks. The RVT buffer and sequential views are read
# only because the clock gate wrapper instantiates ICGx1_ASAP7_75t_R and the port driver is BUFx2_ASAP7_75t_R.
foreach group {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*]
}
read_liberty -dont_use {*_ASAP7_75t_R} [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_* $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to DFFHQN and is swapped for SDFH in
# layout. Scan flops and clock gates are placed only by the scan and clock gate scripts.
set dont_use {SDF* ICG* DFFHQx4* DFFLQx4*}

# The kit update's ban, one master a line, for the configurations built after it.
if {[info exists ::env(SYNTH_BANNED)] && $::env(SYNTH_BANNED) ne ""} {
  set handle [open $::env(SYNTH_BANNED)]
  lappend dont_use {*}[split [string trim [read $handle]] \n]
  close $handle
}

# A fix in metal alone is mapped onto the spare cells' masters and nothing else (SYNTH_ONLY_CELLS).
if {[info exists ::env(SYNTH_ONLY_CELLS)] && $::env(SYNTH_ONLY_CELLS) ne ""} {
  foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {[lsearch -exact $::env(SYNTH_ONLY_CELLS) $name] < 0 && ![string match fake* $name]} {
      lappend dont_use $name
    }
  }
}
set_dont_use $dont_use

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef]

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the sign-off checks and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_verilog -top nectarine_cwb {*}$sources
link_design nectarine_cwb
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates stand as instantiated, also those that are always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

write_netlist -flat $out_dir/nectarine_cwb.v
write_hints $out_dir/hints
report_results
report_cell_usage
report_design_area
report_checks -path_count 10 -format end
report_wns
report_tns
