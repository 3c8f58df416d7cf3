set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE_CELLS)

# CLOCK GATES
# The gates are kept as instantiated, so that repair never resizes, removes or merges them.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# AREA OF THE SCAN-INSERTED NETLIST
# Each flop counts at the area of its scan twin, and each clock gate and scan chain at that of the
# buffer that scan insertion gives it (scan_swap.tcl, scan_stitch.tcl).
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set db [ord::get_db]
set scan_buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_L]]
set cell_area [expr {$::env(SCAN_CHAINS) * $scan_buffer_area}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive threshold]} {
    set master [$db findMaster "SDFH${drive}_ASAP7_75t_${threshold}"]
  } elseif {[string match ICG* $name]} {
    set cell_area [expr {$cell_area + $scan_buffer_area}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# OUTLINE
# The core is a 2:1 rectangle, long edges north and south, on whole rows and sites. The settings fix it
# at RTL freeze. Without them it is derived here from the target utilization.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_margin [expr {4 * $row_height}]

if {[env_var_exists_and_non_empty CORE_AREA] && [env_var_exists_and_non_empty DIE_AREA]} {
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
} else {
  set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set rows [expr {round(sqrt($core_target / 2.0) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {2 * $core_height}]
  set sites [expr {round($core_width / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
}

# MACRO ROW FIT
# Four slices of two data macros around a channel, and a hub that must keep HUB_MIN_WIDTH.
set data_master [[ord::get_db] findMaster fakeram_256x128]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set slice_width [expr {2 * $data_width + $::env(SLICE_CHANNEL_WIDTH)}]
set hub_width [expr {$core_width - 4 * $slice_width}]

puts [format "Floorplan: scan-inserted cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Floorplan: slice %.2f um, hub %.2f um" $slice_width $hub_width]

if {$hub_width < $::env(HUB_MIN_WIDTH)} {
  utl::error FLW 1 [format "hub of %.2f um is below %.2f um: the macro row does not fit the core" \
    $hub_width $::env(HUB_MIN_WIDTH)]
}
