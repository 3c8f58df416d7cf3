# Times in ps, capacitance in fF.

# CLOCKS
# A configuration may set the core period and the link and snoop budgets (CLK_PERIOD, LINK_DELAY,
# SNOOP_DELAY in ps). Unset, they are the specification's 1111, 555 and 722 ps.
set clk_period 1111
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
set ring_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have one view for every corner, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ENGINE PORTS (clk)
set engine_inputs [get_ports {eng_valid[*] eng_addr[*] eng_record[*]}]
set engine_outputs [get_ports {eng_ready[*]}]
set_input_delay {*}$core_outside -max 445 $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max 445 $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# LINK PORTS (clk)
set link_inputs [get_ports {link_req_ready link_rsp_valid link_rsp_opcode[*] link_rsp_tag[*]
  link_rdata_valid link_rdata[*] link_rdata_tag[*] link_wdata_ready}]
set link_outputs [get_ports {link_req_valid link_req_opcode[*] link_req_line[*] link_req_tag[*]
  link_rsp_ready link_rdata_ready link_wdata_valid link_wdata[*] link_wdata_tag[*]
  link_wdata_snoop link_wdata_bogus}]
set link_delay 555
if {[info exists ::env(LINK_DELAY)]} {
  set link_delay $::env(LINK_DELAY)
}
set_input_delay {*}$core_outside -max $link_delay $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max $link_delay $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# SNOOP PORTS (clk)
set snoop_inputs [get_ports {snp_req_valid snp_req_opcode[*] snp_req_line[*] snp_req_id[*] snp_rsp_ready}]
set snoop_outputs [get_ports {snp_req_ready snp_rsp_valid snp_rsp_opcode[*] snp_rsp_id[*]}]
set snoop_delay 722
if {[info exists ::env(SNOOP_DELAY)]} {
  set snoop_delay $::env(SNOOP_DELAY)
}
set_input_delay {*}$core_outside -max $snoop_delay $snoop_inputs
set_input_delay {*}$core_outside -min 0 $snoop_inputs
set_output_delay {*}$core_outside -max $snoop_delay $snoop_outputs
set_output_delay {*}$core_outside -min 0 $snoop_outputs

# TEST AND RESET PORTS (clk)
# Chains 0 to 6 hold core flops. Chain 7 holds the ring_clk flops, so its ports belong to ring_clk.
set core_half [expr {0.5 * $clk_period}]
set test_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] rst_n}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_half $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $core_half $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# RING PORTS (ring_clk)
set ring_inputs [get_ports {ring_in_valid ring_in[*] ring_out_ready ring_node_id[*] ring_rst_n}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RING SCAN CHAIN PORTS (ring_clk)
set ring_half [expr {0.5 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_half [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_half [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
# rst_n may change at any time and reaches only the first stage of its reset synchronizer,
# so its path is bounded to one clk period instead of being timed to an edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, because the synchronizer resolves a change that lands near the edge.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous to ring_clk in the same way and feeds only the ring reset synchronizer,
# so it is bounded to one ring_clk period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on ring_rst_n, for the same reason as rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Register requests cross from ring_clk to clk by a four-phase handshake whose request is synchronized
# and whose address and data are held stable while it is high. The bound of one clk period keeps the
# held word settled before the synchronized request can be seen two clk edges later.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from ring_clk to clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge, read data and core-ready flag cross back from clk to ring_clk. The acknowledge and
# the flag are synchronized, and the read data and status are held while the acknowledge is high,
# so one clk period bounds them well inside the two ring_clk edges of the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from clk to ring_clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# FUNCTIONAL MODE
# scan_en is 0 in functional use, so its paths into the scan enables are not timed in this mode;
# the shift mode times the scan inputs. The layout flow sets LAYOUT_SCAN_FREE and leaves scan_en
# free, so that timing repair also sees the shift paths through the scan inputs.
# scan_en itself is held by case analysis in both modes that sign-off times, so its own paths exist
# in neither. Timed at the functional period in layout, they took about 3,000 repair buffers and
# turned test-enable buffers into delay cells that broke the slew limit, so layout leaves them out.
if {![info exists ::env(LAYOUT_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}
