First whole sign-off run
========================

This run rebuilt the design from a clean checkout of 70d7a4b with ``make signoff``: synthesis, layout to GDS, the whole sign-off run, and then the project's own checks of the routed design.
Excerpts of its reports are in runs/signoff_first/: the check lines (checks.txt), the worst setup path at the slow corner and the worst hold path at the fast corner in ``func``.

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - checks passed
     - 26; failed: structure, crossings, record
   * - setup slack, ``func``, SS / TT / FF
     - +19.3 / +118.7 / +171.9 ps
   * - setup slack, ``shift``, SS
     - +4,395 ps
   * - hold slack, both modes, FF / TT / SS
     - +8.5 / +15.6 / +27.3 ps
   * - clock latency and skew (sign-off's figures)
     - 361 ps, 53.9 ps; port skew 36.5 ps; clock slew 29.5 ps
   * - power on the workload run
     - 63.6 mW, of which 52.3 mW the macros at the specification's figures
   * - static IR drop
     - 1.48% (10.3 mV)
   * - DRC, router markers, LVS
     - 0 beyond the stock block's rules, 0, pass
   * - coverage, lines and branches
     - 98.9%, 98.2%
   * - mutants caught, all and control
     - 100%, 85%
   * - cells: synthesized, placed after routing
     - 47,967, 65,015
   * - die and core
     - 277.56 x 139.86 um, 275.4 x 137.7 um; utilization 60.1%

The project's own checks of the routed design:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 6.29% of 65,015 cells (at most 28%)
   * - placed cells against 50,000
     - 65,015, outside 42,500 to 57,500: a listed miss
   * - instances that the kit update bans
     - none among 162,807 instances
   * - scan shift through every chain
     - 64 bits through each of the eight chains (2,233 or 2,234 flops on chains 0 to 6, 151 on chain 7), no mismatch
   * - wire capacitance of the kit update, what-if
     - setup at slow +20.8 to +18.1 ps, hold at fast +9.6 to +9.7 ps: the update costs 2.7 ps of setup
   * - no control output unknown after reset (four-state)
     - 0 unknown samples in 13,000 core and 1,462 ring cycles
   * - every bench run in the four-state simulator
     - 10 passed
   * - ``clk`` insertion delay, slow / fast
     - 340 to 398 ps (mean 360), 199 to 228 ps (mean 212)
   * - port-register arrivals against the mean, ``clk`` slow / fast
     - -14.2 to +37.1 ps, -7.0 to +16.3 ps
   * - hold buffers
     - 7,664, of which 1,009 at macro inputs on 907 of 1,696 pins, chains of at most three

Two failures were in the configuration, not the design.
The structure check found ``snp_req_opcode`` unread, which the interface intends, since every snoop is taken as SnpInv, and it is now allowed with that reason.
The crossings check found 1,609 crossings in ten groups between the resets, ``clk`` and ``ring_clk`` unlisted, and they are now listed by scheme: two reset synchronizers, the handshake's request and acknowledge and the core-ready flag through synchronizers, and the handshake's held data as qualified.
The record check needs a first run with ``--record``.
A second whole run on the same layout with the mended configuration and ``--record`` followed (run record "Recorded sign-off run").

The miss that stays is the cell count.
The tracker is already at its smallest accepted size.
Of the 65,015 cells, about 15,800 are flops and about as many inverters follow them, because the kit's scan flop has only an inverted output and synthesis keeps every register's polarity for the equivalence checks.
About 7,700 are hold buffers, most on input-port paths, where the budget's minimum of zero counts from the mean clock arrival while the 5% derates open about 36 ps across the 360 ps tree.
A shorter tree would cut both the derate gap and the buffers, and is the next step for the count.

The audit of the constraints (clocks, constrained, exceptions and sdc) took 46 of the run's 47 minutes, tracing each of the 2,716 ports before and after the tree.
