set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {SS FF TT}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set slow [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
      read_liberty -corner $corner [string map [list _SS_ _${corner}_] $slow]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# DESIGN
read_db $::env(VIEW_DATABASE)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $view_dir/nectarine_cwb_$corner.spef
}

# CONSTRAINTS
# The port delays are written against the register whose clock arrival lies nearest the mean at all
# three corners at once, so that one file serves every corner.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set sdc_file $view_dir/nectarine_cwb_$mode.sdc
write_sdc -no_timestamp $sdc_file

# The port driver is written with the slow library's name, which a session that loads only the fast
# or typical views cannot find. The name is taken out, so that the cell is found at any corner.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set channel [open $sdc_file w]
puts -nonewline $channel [regsub -all -- {-library \S+ } $text ""]
close $channel
