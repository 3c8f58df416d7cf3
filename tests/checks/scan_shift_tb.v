// Shifts a marked pattern through every scan chain of the netlist and checks it at scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = 8;
  localparam RING_CHAIN = 7;
  localparam PATTERN_BITS = 64;
  localparam MARKER_AT = 24;
  localparam PERIOD = 10.0;

  reg        clk = 1'b0;
  reg        ring_clk = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  integer length [0:CHAINS-1];
  integer inverting [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer edges [0:CHAINS-1];
  integer chain;
  integer longest;

  // The core inputs are left open: in shift every scan flop takes SI, and every clock gate is open.
  nectarine_cwb dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN
  // 0011 0101 repeated, with the marker 1110 0010 once, so that no shift of the pattern matches itself.
  function pattern_bit(input integer step);
    reg [7:0] word;
    begin
      word = (step >= MARKER_AT && step < MARKER_AT + 8) ? 8'b1110_0010 : 8'b0011_0101;
      pattern_bit = (step < PATTERN_BITS) ? word[7 - step % 8] : 1'b0;
    end
  endfunction

  // CLOCKS
  // Both at the shift period. ring_clk is a quarter period behind clk.
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge of the chain's clock. The bit driven at edge n reaches
  // scan_out after the rising edge of the chain's last flop and is sampled at falling edge n + length.
  task shift_edge(input integer k);
    integer step;
    reg expected;
    begin
      step = edges[k] - length[k];
      if (step >= 0 && step < PATTERN_BITS) begin
        expected = pattern_bit(step) ^ inverting[k];
        if (scan_out[k] !== expected) begin
          if (mismatches[k] == 0)
            $display("INFO chain %0d: scan_out is %b at bit %0d of the pattern, expected %b", k, scan_out[k], step, expected);
          mismatches[k] = mismatches[k] + 1;
        end
      end
      scan_in[k] = pattern_bit(edges[k]);
      edges[k] = edges[k] + 1;
    end
  endtask

  always @(negedge clk) begin : core_chains
    integer k;
    for (k = 0; k < CHAINS; k = k + 1)
      if (k != RING_CHAIN) shift_edge(k);
  end

  always @(negedge ring_clk) shift_edge(RING_CHAIN);

  // RESULT
  initial begin : result
    integer failed;
    integer total;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      edges[chain] = 0;
      length[chain] = 0;
    end
`include "scan_chains.vh"
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    #(PERIOD * (longest + PATTERN_BITS + 2));
    failed = 0;
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("FIGURE scan_shift_chain_%0d_mismatches %0d", chain, mismatches[chain]);
      total = total + mismatches[chain];
      if (mismatches[chain] != 0 || edges[chain] < length[chain] + PATTERN_BITS) failed = failed + 1;
    end
    $display("FIGURE scan_shift_mismatches %0d", total);
    if (failed == 0)
      $display("PASS scan_shift: %0d bits through each of %0d chains, longest %0d flops", PATTERN_BITS, CHAINS, longest);
    else
      $display("FAIL scan_shift: %0d of %0d chains lost the pattern", failed, CHAINS);
    $finish;
  end

endmodule
