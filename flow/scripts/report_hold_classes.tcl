# Run as: openroad -exit -no_init flow/scripts/report_hold_classes.tcl, with REPORT_DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeregfile_128x64}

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
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# Loads past a chain of hold buffers
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Driver ahead of the chain, through buffers and inverters
proc chain_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master] || [[$inst getMaster] isBlock]} { return register }
    if {![regexp {^(BUF|INV|HB)} $master]} { return $inst }
    set net [[input_iterm $inst] getNet]
  }
  return none
}

# PATH CLASS OF EACH HOLD BUFFER
# Input port: the chain starts at a data input or at logic that an input port reaches. Otherwise the
# chain's loads decide: a scan input, a macro pin, or a register's data input.
set ignored {scan_en rst_n ring_rst_n clk ring_clk}
set counts [dict create input_port 0 register 0 scan 0 macro 0]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set input [input_iterm $inst]
  set net [$input getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    set net [[input_iterm [$driver getInst]] getNet]
  }
  set source [chain_source $net]
  set class ""
  if {$source eq "port"} {
    set class input_port
  } elseif {$source ni {register none}} {
    set pins [lmap iterm [$source getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [sta::find_pin "[$source getName]/[[$iterm getMTerm] getName]"] : [continue]}
    }]
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
      if {[catch {$start instance}] && [get_name $start] ni $ignored} {
        set class input_port
        break
      }
    }
  }
  if {$class eq ""} {
    set class register
    foreach load [chain_loads [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]] {
      if {[[[$load getInst] getMaster] isBlock]} { set class macro; break }
      if {[[$load getMTerm] getName] eq "SI"} { set class scan }
    }
  }
  dict incr counts $class
}
puts "HOLD CLASSES [file tail $::env(REPORT_DEF)]"
dict for {class count} $counts {
  puts [format "%-11s %6d" $class $count]
}
