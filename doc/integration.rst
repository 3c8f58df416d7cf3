Integration notes
=================

The chip places two copies of ``nectarine_cwb``, one for each link.
The copies are identical, and each gets its register ring node number on the ``ring_node_id`` strap, which must be static while ``ring_rst_n`` is high.

Clocks and resets
-----------------

- ``clk`` enters on the east edge and runs at 900 MHz.
  ``ring_clk`` enters on the west edge, runs at 100 MHz, and has no phase relation to ``clk``.
- Both resets are active low and may be asserted and released at any time, since each is synchronized inside the block.
  Each clock must run while its reset is asserted, because the flops have no asynchronous reset.
- ``rst_n`` must be held for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles.
- A core reset drops every line and every outstanding link request, so the link layer must be reset together with ``rst_n``.
  The ring may stay up: the node answers requests with NOT_READY until the core has cleared its tags.

Link layer
----------

The link layer must keep the ordering rules of the Interface document, section Link protocol.
The two that a link layer is most likely to break are these: a GO is offered only after its fill data has been transferred, and a snoop that follows a GO to the same line is offered only after that GO has been transferred.
For the full record rate the host must answer RdOwn within 4N - 8 cycles and DirtyEvict within 4N - 16 cycles (88 and 80 cycles with N = 24), as the Interface document derives.

Port timing
-----------

Each budget is the part of the ``clk`` period that the block may use, counted from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``eng_*``
     - 445 ps
     - 445 ps
   * - ``link_*``
     - 555 ps
     - 555 ps
   * - ``snp_*``
     - 722 ps
     - 722 ps
   * - ``ring_*`` (on ``ring_clk``)
     - 5 ns
     - 5 ns
   * - ``scan_*``, resets, strap
     - half the period
     - half the period

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.
``snp_req`` and ``snp_rsp`` have the largest external part, because the link layer packs snoop responses into the flit that it is sending in the same cycle, so the block drives and samples them straight from and into flops.

Test
----

``scan_en`` selects shift for every scan flop and opens every clock gate.
There are eight chains from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 run on ``clk`` and chain 7 on ``ring_clk``, so chain 7 must be shifted with ``ring_clk``.
Each scan flop of the kit has only an inverted output, so the data inverts at every flop of a chain.
In the shift mode both clocks are timed at 10 ns.

Power
-----

The supply pins VDD and VSS are on M9.
M8 and M9 carry power only, and signals stay on M1 to M7.
The block's own static drop is held to 2.5% of the supply on each rail, and the chip's grid above the pins must leave room for it.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, the Liberty timing views at the slow and fast corners, the routed netlist, the SPEF at each corner and the constraints of each mode into build/views/.
