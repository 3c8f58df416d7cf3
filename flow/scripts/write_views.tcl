set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# One file a group, of the release that the slow views come from.
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set slow [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
    read_liberty [string map [list _SS_ _${corner}_] $slow]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# DESIGN
read_db $::env(VIEW_DATABASE)/6_final.odb

# PARASITICS
# The kit has one set of rules, so every corner extracts the same values. Each corner still runs its
# own extraction, so that each SPEF comes from the rules of its database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
set spef_file $view_dir/nectarine_cwb_$corner.spef
write_spef $spef_file
read_spef $spef_file

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# VIEWS
# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
write_timing_model -library_name nectarine_cwb_$corner -cell_name nectarine_cwb $view_dir/nectarine_cwb_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/nectarine_cwb.lef
}
