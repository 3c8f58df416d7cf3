# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed. Each chain keeps its flops but is
# stitched again leaf by leaf, so that neighbours in a chain share a leaf clock net and a shift path
# sees almost no skew. The leaves are visited in rows that turn at the chain's edges.
set block [ord::get_db_block]
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# The scan flop whose SI is on a net, or the scan output buffer behind it.
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Orders instances in bands of rows, turning at each band's end.
proc snake_order {keyed band_height} {
  set rows {}
  foreach entry $keyed {
    lassign $entry x y item
    set band [expr {int($y / $band_height)}]
    lappend rows [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $rows]] { lindex $entry 2 }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_count $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Chain as stitched
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head [next_in_chain $head_net]
  # Buffers of the port may stand between.
  for {set depth 0} {$head eq "" && $depth < 8} {incr depth} {
    set driven ""
    foreach iterm [$head_net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set driven [$output getNet] }
      }
    }
    if {$driven eq ""} break
    set head_net $driven
    set head [next_in_chain $head_net]
  }
  if {$head eq ""} {
    utl::error FLW 61 "scan chain $chain: no flop behind scan_in\[$chain\]"
  }
  set flops {}
  set flop $head
  while {$flop ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
    set flop [next_in_chain $net]
    if {[llength $flops] > 100000} {
      utl::error FLW 62 "scan chain $chain loops"
    }
  }

  # Flops by leaf clock net, leaves in rows over their centres. The first and last flops stay, with
  # the wires to the ports and their buffers.
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set by_leaf [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict lappend by_leaf [[$flop findITerm CLK] getNet] $flop
  }
  set leaves {}
  dict for {leaf members} $by_leaf {
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign [inst_centre $member] member_x member_y
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
    }
    set count [llength $members]
    lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] $leaf]
  }
  set order {}
  foreach leaf [snake_order $leaves $band_height] {
    set keyed [lmap member [dict get $by_leaf $leaf] { list {*}[inst_centre $member] $member }]
    lappend order {*}[snake_order $keyed [expr {$band_height / 10}]]
  }

  set order [list $first {*}$order $last]

  # Stitch again, behind the first flop, which keeps its scan input
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] disconnect
  }
  set previous [[$first findITerm QN] getNet]
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {$flop eq $last} break
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan_qn"]
      $output connect $previous
    }
  }

  # Scan-only nets left without a load
  foreach flop $order {
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $output disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "Scan chain $chain: [llength $order] flops on [dict size $by_leaf] clock leaves"
}
