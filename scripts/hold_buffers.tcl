# Run as: openroad -exit -no_init scripts/hold_buffers.tcl, with REPORT_DEF. Hold repair names its
# buffers hold*, and a buffer counts for a macro when it stands on a chain of them that ends at a macro input.
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

# ALL HOLD BUFFERS
set by_master [dict create]
set total 0
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    dict incr by_master [[$inst getMaster] getName]
    incr total
  }
}

# AT THE MACRO INPUTS
set macro_buffers [dict create]
set pins 0
set pins_buffered 0
set longest 0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    incr pins
    set chain 0
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} break
      set buffer [$driver getInst]
      dict set macro_buffers [$buffer getName] 1
      incr chain
      set input ""
      foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} { set input $buffer_pin }
      }
      set net [$input getNet]
    }
    if {$chain > 0} { incr pins_buffered }
    set longest [expr {max($longest, $chain)}]
  }
}

puts "HOLD BUFFERS [file tail $::env(REPORT_DEF)]"
puts "total $total"
dict for {master count} $by_master {
  puts "  $master $count"
}
puts "at macro inputs [dict size $macro_buffers], on $pins_buffered of $pins input pins of $macros macros, longest chain $longest"
