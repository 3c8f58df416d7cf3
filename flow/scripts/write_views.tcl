# VIEW_CORNER (SS or FF), RESULTS_DIR, VIEWS_DIR, VIEW_SDC: one corner's timing view, and at SS also the LEF.
# Each corner runs in a session of its own, since a session with several corners loaded writes the
# slow clock-to-output into the fast view.
set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef

# LIBRARIES
# The platform's own list: one file a group, the later RVT SIMPLE view left out.
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEWS
write_timing_model -library_name nectarine_cwb_$corner $::env(VIEWS_DIR)/nectarine_cwb_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/nectarine_cwb.lef
}
