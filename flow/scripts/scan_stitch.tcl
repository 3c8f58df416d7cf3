# SCAN CHAINS
# Chain 7 holds the ring_clk flops. The core flops are cut into vertical strips of equal count, one
# for each of chains 0 to 6, and each strip is walked in rows that turn at its edges.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set ring_chain [expr {$chain_count - 1}]
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Follows a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc chain_order {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A chain must not end on the first stage of a synchronizer: move the last other flop to the end.
proc end_off_synchronizer {chain} {
  if {![string match *stage1* [[lindex $chain end] getName]]} { return $chain }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![string match *stage1* [$inst getName]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  utl::error FLW 40 "a scan chain holds only synchronizer first stages"
}

# Removes the driver of a net, and the tie behind it once that drives nothing more.
proc free_port_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? [$input getNet] : "NULL"} }]
    $iterm disconnect
    odb::dbInst_destroy $inst
    foreach input_net $inputs {
      if {$input_net eq "NULL"} continue
      if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
        set tie [[lindex [$input_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
}

# FLOPS BY CLOCK
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    ring_clk { lappend ring_flops $inst }
    clk { lappend core_flops $inst }
    default { utl::error FLW 41 "flop [$inst getName] is clocked by no clock port" }
  }
}

# CHAINS
set chains [dict create $ring_chain [chain_order $ring_flops $band_height]]
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
set core_count [llength $by_x]
set first 0
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  set last [expr {($chain + 1) * $core_count / $ring_chain - 1}]
  dict set chains $chain [chain_order [lrange $by_x $first $last] $band_height]
  set first [expr {$last + 1}]
}

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {chain flops} $chains {
  set flops [end_off_synchronizer $flops]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan_qn"]
      $output connect $previous
    }
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  free_port_net $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  # The port's driver stands next to its pin, so that repair buffers the long wire from the chain's end.
  set pin [[lindex [$out_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $flops] flops"
}

# The drivers added here join the supply nets of the grid.
global_connect
