#!/usr/bin/env tclsh
# Usage: tclsh scripts/kit_update.tcl PLATFORM_DIR OUT_DIR

if {$argc != 2} {
  puts stderr "usage: kit_update.tcl PLATFORM_DIR OUT_DIR"
  exit 2
}
lassign $argv platform out_dir

proc fail {message} {
  puts "FAIL kit_update: $message"
  exit 1
}

proc read_text {path} {
  if {![file isfile $path]} {
    fail "$path is no file"
  }
  set handle [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  return $text
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

file mkdir $out_dir

# CELL BAN
# Every xp33 drive and every AOI333 and OAI333 cell, in every threshold voltage the kit ships.
set liberty_files [glob -nocomplain -directory $platform/lib/NLDM asap7sc7p5t_*.lib asap7sc7p5t_*.lib.gz]
if {[llength $liberty_files] == 0} {
  fail "no standard cell Liberty in $platform/lib/NLDM"
}
set banned [dict create]
set cell_count 0
foreach path $liberty_files {
  foreach {-> cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
    incr cell_count
    if {[regexp {xp33_|^AOI333|^OAI333} $cell]} {
      dict set banned $cell 1
    }
  }
}
set banned [lsort [dict keys $banned]]
if {[llength $banned] == 0} {
  fail "no banned cell found among $cell_count cells"
}
write_lines $out_dir/banned_cells.txt $banned

set lines [list "set_dont_use \{"]
foreach cell $banned {
  lappend lines "  $cell"
}
lappend lines "\}"
write_lines $out_dir/dont_use.tcl $lines
puts "FIGURE banned_masters [llength $banned]"

# WIRE CAPACITANCE
# Wire capacitance rises by 10% on M1 to M4 and by 5% on M5 to M7. Resistance is unchanged.
proc update_factor {level} {
  if {$level >= 1 && $level <= 4} { return 1.10 }
  if {$level >= 5 && $level <= 7} { return 1.05 }
  return 1.0
}

# Layer values of the placement and routing estimates. The signal and clock averages of set_wire_rc
# rise by the capacitance-weighted factor of the routing layers, M2 to M7.
set set_rc_file $platform/setRC.tcl
set lines {}
set layer_cap [dict create]
foreach line [split [read_text $set_rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+(\S+)} $line -> level capacitance]} {
    dict set layer_cap $level $capacitance
    set scaled [format %.6E [expr {$capacitance * [update_factor $level]}]]
    regsub -- {-capacitance\s+\S+} $line "-capacitance $scaled" line
  }
  lappend lines $line
}
foreach level {1 2 3 4 5 6 7} {
  if {![dict exists $layer_cap $level]} {
    fail "$set_rc_file sets no capacitance for M$level"
  }
}
set nominal 0.0
set raised 0.0
foreach level {2 3 4 5 6 7} {
  set nominal [expr {$nominal + [dict get $layer_cap $level]}]
  set raised [expr {$raised + [dict get $layer_cap $level] * [update_factor $level]}]
}
set average_factor [expr {$raised / $nominal}]
set wire_lines 0
set updated_rc {}
foreach line $lines {
  if {[regexp {^\s*set_wire_rc\s.*-capacitance\s+(\S+)} $line -> capacitance]} {
    regsub -- {-capacitance\s+\S+} $line "-capacitance [format %.6E [expr {$capacitance * $average_factor}]]" line
    incr wire_lines
  }
  lappend updated_rc $line
}
if {$wire_lines != 2} {
  fail "$set_rc_file has $wire_lines set_wire_rc lines, expected the signal and clock lines"
}
write_lines $out_dir/setRC.tcl [lrange $updated_rc 0 end-1]
puts [format "FIGURE wire_cap_average_factor %.4f" $average_factor]

# Extraction rules. Under a header 'Metal N OVER|UNDER|DIAGUNDER|OVERUNDER ...' each row holds
# distance, coupling capacitance, fringe capacitance and resistance. The RESOVER tables hold resistance only.
set rules_file $platform/rcx_patterns.rules
set level 0
set table ""
set scaled_rows [dict create]
set updated_rules {}
foreach line [split [read_text $rules_file] \n] {
  regexp {^\s*Metal\s+(\d+)\s+(\w+)} $line -> level table
  if {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line distance coupling fringe resistance
    set factor [update_factor $level]
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    dict incr scaled_rows $level
  }
  lappend updated_rules $line
}
foreach level {1 2 3 4 5 6 7} {
  if {![dict exists $scaled_rows $level]} {
    fail "$rules_file has no capacitance rows for M$level"
  }
}
write_lines $out_dir/rcx_patterns.rules [lrange $updated_rules 0 end-1]
puts "PASS kit_update: [llength $banned] banned masters and scaled RC in $out_dir"
