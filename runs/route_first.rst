First layouts to GDS
====================

These runs took the placed design of 24 tracker entries through the clock tree, hold repair, routing and the GDS merge.
Timing is sign-off's, from ``signoff run --only slack,electrical`` on each final database.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - router markers
     - setup func SS
     - hold, worst corner
   * - cts1
     - first tree and repair
     - 12,197 at the tree stage alone, stopped at the repair cap
     - not routed
     - -146 ps
     - -29.7 ps
   * - layout1
     - first full layout
     - 22,000 with global route
     - 465
     - not judged
     - not judged
   * - layout2
     - HB delay cells freed, chains restitched by clock leaf, one buffer for each clock gate's test enable
     - 7,964
     - 4
     - -59.0 ps
     - +0.3 ps (FF)
   * - final
     - tag macros 54 nm apart, buffered port nets kept through the tree, hold margin 10 ps
     - 7,576
     - 0
     - -82.2 ps
     - +6.2 ps (FF)

Before hold repair in layout1, the misses were 3,520 D pins (about 3,100 behind input ports, the worst -44 ps), 3,935 scan inputs (-31.5 ps) and 14 macro pins (-2.4 ps).
The scan inputs missed because the chains had been stitched by location before the tree, so neighbours on a chain sat on different leaves.
Restitching by clock leaf after the tree cut them to 259.
The input paths need delay because the budget's minimum of 0 is counted from the mean clock arrival, while the 5% derates on a 360 ps tree open about 36 ps between early and late arrivals.

The 465 markers of layout1 were shorts and end-of-line keep-outs on M4 against the west tag macros' own supply pins, all at x = 130.4 um.
Each tag macro's pin edge now lies 1 nm inside an M4 track, and the two tag columns stand 54 nm apart, since 18 nm broke the M2 and M3 corner spacing.

The one setup miss of the final run was 151 paths from ``scan_en``, which enters at the east edge, to the scan enables of the ``ring_clk`` flops at the west end, against the one-period bound of the crossing.
In functional use ``scan_en`` is 0, so the functional constraints now hold it there, and the shift mode times those paths at 10 ns.

Final figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed, after the tree, after routing
     - 54,795, 62,476, 65,707
   * - standard-cell area, utilization
     - 10,301 um2, 60%
   * - ``clk`` insertion delay, slow and fast
     - 340 to 385 ps (mean 358), 199 to 223 ps (mean 211)
   * - ``ring_clk`` insertion delay, slow and fast
     - 98 to 99 ps, 51 to 52 ps
   * - port-register spread from the mean, ``clk``
     - -11.8 to +17.1 ps at slow over 6,118 registers, 9.3 ps at fast
   * - hold buffers at macro inputs
     - 627 on 611 of 1,696 pins, at most two in a chain
   * - macro clock lead over their driving registers
     - 24 to 33 ps at fast, 35 to 55 ps at slow
   * - global-route overflow
     - 44 gcell edges over the adjusted capacity, all with free tracks
   * - router markers
     - 0

Sign-off's ``clocks`` check had audited about 370 of 2,900 ports after 35 minutes and was stopped.
The likely cause was ``scan_en`` gating the clock at the clock gates ahead of the reference pin, which the case analysis above removes.

Not run in these layouts: drc, lvs, power, ir and the function checks on the netlists.
