First placement, 32 tracker entries
===================================

The first run took the full RTL at ``TRACKER_ENTRIES`` = 32 through synthesis, the floorplan, global placement with the scan chains and detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 48,241 (15,906 flops, 10,941 inverters, 112 clock gates, 12 macros)
   * - synthesized area
     - 20,003 um2, of which 7,644 um2 standard cells
   * - core
     - 276.48 x 138.24 um, 52.99% at the floorplan
   * - placed cells
     - 54,536, about 2,700 of them port buffers, plus 5,566 taps and endcaps
   * - placed utilization
     - 57.75%
   * - setup, slow corner, ideal clocks
     - WNS 0.0 ps, TNS 0.0 ps
   * - global-route estimate
     - 19 gcell edges over by one track, near the south edge at x = 130 to 137 um
   * - chains
     - 2,250 or 2,251 flops on chains 0 to 6, 151 on chain 7

The flops outnumber the plan's 10,500 by half, and each needs an inverter, because the kit's scan flop has only an inverted output and synthesis keeps every register's polarity.
A clock tree on an earlier copy of this RTL added 12,258 hold buffers, 4,808 of them on scan inputs, and took the count to 75,500.
The placed count is already over the planned 50,000 before the tree, so the next run takes the smallest tracker that the architects accept.

Not run: clock tree in this run, routing, hold, DRC.
