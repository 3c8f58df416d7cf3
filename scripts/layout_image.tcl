# Run as: QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl, with REPORT_DEF
# and IMAGE_FILE.
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(REPORT_DEF)

# The supply grid would hide the cells and wires, so it is taken out of this session's copy.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# The block's supply pins are the M9 straps, drawn as pins over everything.
save_image -width 800 -display_option {Layers/M9 false} $::env(IMAGE_FILE)
