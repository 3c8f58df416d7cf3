Placement at 24 tracker entries
===============================

This run repeated the first one with ``TRACKER_ENTRIES`` = 24, the smallest size that the architects accept.

.. list-table::
   :header-rows: 1

   * - figure
     - 32 entries
     - 24 entries
   * - synthesized cells
     - 48,241
     - 43,888
   * - flops
     - 15,906
     - 14,744
   * - placed cells (no taps)
     - 54,536
     - 49,721
   * - clock gates
     - 112
     - 96
   * - SLVT share of placed cells
     - 3.6%
     - 6.2%
   * - setup WNS / TNS, slow corner
     - 0.0 / 0.0 ps
     - -0.5 / -0.5 ps
   * - global-route estimate
     - 19 edges over
     - 38 edges over, all with free tracks

The worst path runs from the ``snp_rsp_ready`` port into the snoop counter of the register block, against its 722 ps budget.
The placed count is 49,721 before the clock tree and hold repair, which will add several thousand cells.
Every larger tracker moves further from 50,000, so we set ``TRACKER_ENTRIES`` to 24.
The throughput condition scales with it: the host's RdOwn round trip must stay within 4N - 8 = 88 cycles.

Not run: clock tree, routing, hold, DRC.
