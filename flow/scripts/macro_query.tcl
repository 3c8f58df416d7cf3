# Data macro (quarter q, way pair p) holds quarter q of ways 2p and 2p+1. Tag macro w holds way w.
set ::data_master fakeram_256x128
set ::tag_master fakeregfile_128x64
set ::data_name_pattern {^u_merge[./]g_slice\[([0-3])\][./]u_queue([01])[./]}
set ::tag_name_pattern {^u_tag_pipe[./]g_way\[([0-3])\][./]}

proc find_cwb_macros {} {
  set data [dict create]
  set tag [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq $::data_master} {
      if {![regexp $::data_name_pattern $name -> quarter pair]} {
        utl::error FLW 10 "data macro $name does not name its slice and way pair"
      }
      dict set data $quarter,$pair $inst
    } elseif {$master eq $::tag_master} {
      if {![regexp $::tag_name_pattern $name -> way]} {
        utl::error FLW 11 "tag macro $name does not name its way"
      }
      dict set tag $way $inst
    }
  }
  if {[dict size $data] != 8 || [dict size $tag] != 4} {
    utl::error FLW 12 "found [dict size $data] data and [dict size $tag] tag macros, expected 8 and 4"
  }
  dict create data $data tag $tag
}

proc inst_box_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc core_box_um {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }
}
