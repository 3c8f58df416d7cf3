# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers. Nets of the tree that
# reach no register are kept to M5 to M7, which have a quarter to a half of the resistance of M2 and
# M3, where the router had put half of this wire. The estimate serves the timing before routing; the
# tree builder keeps its own model and does not read it.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M7

# MACRO CLOCK PINS
# The macros' clock pins come off clk here, so that the tree balances the registers alone. They are
# hung on the built tree ahead of their driving registers (macro_clocks.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
if {[llength $::macro_clock_pins] == 0} {
  utl::error FLW 50 "no macro clock pin found"
}

source [file join [file dirname [info script]] clock_gate_copies.tcl]
source [file join [file dirname [info script]] gate_enable_buffers.tcl]

# PORT BUFFERS
# A port that placement gave a buffer keeps it. Timing repair would otherwise join logic straight to
# the port net, which leaves the port without a buffer. The timing-driven repair inside global
# placement can already have done so (link_wdata_ready on 1f7b15a), so such a port gets its buffer
# again here. scan_en stays free, because repair rebuilds its tree to every flop from the port.
set block [ord::get_db_block]
set rebuffered 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || $name eq "scan_en" || [llength [$net getITerms]] == 0} continue
  set iterms [$net getITerms]
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] != 1 || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $name] -buffer_name port_buffer
    incr rebuffered
  }
  $net setDoNotTouch 1
}
puts "Port buffers: $rebuffered ports buffered again"
