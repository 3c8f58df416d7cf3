Integration notes
=================

The chip places two copies of ``nectarine_cwb``, one for each link.
The copies are identical, and each gets its register ring node number on the ``ring_node_id`` strap, which must be static while ``ring_rst_n`` is high.
The block is one flat level on ASAP7, 283.50 by 141.75 um, with its 12 SRAM macros inside.

We hand off three databases.
The frozen database is the layout of the frozen RTL that goes to sign-off (its state is in the README).
The ECO database is the same layout after the kit update, which bans some cells and raises the extracted wire capacitance (see Changes at the ECO).
Both have the same outline, pins and supply pins.
The compact database is a derivative of the same RTL, laid out on the updated kit in a smaller outline, 256.50 by 128.25 um (see The compact derivative).
The 1ghz database is its speed grade, the same block in the same outline with ``clk`` at 1.0 ns (see The speed grade).
The 1ghz_spare database is the speed grade with spare cells, and the 1ghz_meco database is that layout after a metal-only change that adds CTRL bit 2, halt on error (see Spare cells and the metal-only change).
The figures that these notes give for the frozen, ECO, compact and 1ghz databases come from the layouts of their releases, and those for 1ghz_spare and 1ghz_meco from the layouts of the current RTL; the README gives the current RTL's figures for all six.

Hand-off views
--------------

``make views`` writes the views of the four databases, into build/views/frozen/, build/views/eco/, build/views/compact/ and build/views/1ghz/.
``VIEW_DATABASES`` names some of them (``frozen``, ``eco``, ``compact``, ``1ghz``, ``1ghz_spare``, ``1ghz_meco``).
The run stops with an error when a database or its extraction rules are missing, so a folder of views always comes from a complete database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``nectarine_cwb.gds``
     - the layout, with the standard cells merged in (the SRAM macros stay empty cells)
   * - ``nectarine_cwb.lef``
     - the abstract: outline, signal and supply pins, and obstructions
   * - ``nectarine_cwb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model at each corner
   * - ``nectarine_cwb.v``
     - the routed netlist, without tap and fill cells
   * - ``nectarine_cwb_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the extracted parasitics at each corner
   * - ``nectarine_cwb_func.sdc``, ``nectarine_cwb_shift.sdc``
     - the constraints of each mode

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAM macros
   * - SS
     - 0.63 V, 100 C
     - typical view
   * - TT
     - 0.70 V, 25 C
     - typical view
   * - FF
     - 0.77 V, 0 C
     - typical view

Each timing model is written in a session that loads only its own corner, because a session with several corners loaded gives the fast model the slow clock-to-output.
The models are written from the functional constraints without the port driving cell, whose delay would otherwise count into every arc.
They are written as the layout flow times the block, so they hold the shift paths through the scan inputs and outputs too, at the functional clock.
``scan_en`` has no arcs, because it is held constant in both modes.
The arcs already hold the block's derates (5% on cells and nets, 10% on the SRAM macros), so the top must not derate the cell ``nectarine_cwb`` again.
The block's clock uncertainty counts only in the models' minimum period, and the top adds its own to the arcs.

The kit has one set of extraction rules, so the three SPEF files of one database hold the same values.
Each still comes from its own extraction run, with the rules of its database.
The frozen database is extracted with the kit's rules as installed, and the ECO and compact databases with the kit update's scaled rules.

The SDC files are written by the timer from the committed constraints, read as sign-off reads them, so they stand alone and need no helper script.
Every port delay counts from a reference pin, the clock pin of the register whose arrival lies nearest the mean clock arrival at all three corners.
That pin is named in the routed netlist, so each SDC belongs to the netlist of its own database.

The target checks every view after writing it, and fails on any of the following:

- a GDS whose top cell is not ``nectarine_cwb`` or whose size differs from the LEF;
- a netlist port without a LEF pin or Liberty pin, or the reverse;
- a pin off its edge or out of the order below, or a supply pin off M9;
- a model whose nominal voltage is not its corner's, an output without a clock-to-output arc, or an arc or clock tree delay that does not grow from FF to TT to SS;
- a SPEF that leaves a loaded driver of the netlist without parasitics, or corners that extracted different nets or capacitance;
- an SDC that defines other clocks than ``clk`` and ``ring_clk``, or leaves a port or register unclocked when OpenROAD reads it with the netlist and SPEF.

``make views-fault`` runs these checks on damaged copies of the frozen views (the slow model in place of the fast one, the clock pin moved west, fifty nets taken out of a SPEF, the core clock taken out of an SDC) and passes only when each one fails.

Pins
----

Signal pins are 24 nm wide at the die edge.
Pins on the north and south edges are on M5, and those on the east and west edges on M4.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - place and order
   * - south
     - M5
     - ``eng_*``, 1,424 pins
     - engine port 0 at the west end and port 7 at the east end, each port's 178 pins over one eighth of the width (x = 2.27 to 281.24 um), in the order valid, ready, address bits, record bits
   * - north
     - M5
     - ``link_wdata``, ``link_rdata``, 1,024 pins
     - quarter *q* of both lines above its own data macros, ``link_wdata`` and ``link_rdata`` interleaved bit by bit, quarters 0 and 1 at x = 4.24 to 100.96 um and quarters 2 and 3 at x = 182.56 to 279.23 um
   * - north
     - M5
     - other ``link_*`` and ``snp_*``, 148 pins
     - at the centre (x = 101.29 to 182.17 um), in the order request, response, read data, write data, snoop request, snoop response
   * - west
     - M4
     - ``ring_*``, 106 pins
     - below the macro row (y = 3.18 to 26.80 um), from south to north ``ring_out_valid``, ``ring_out_ready``, ``ring_out``, ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``ring_in_valid``, ``ring_in_ready``, ``ring_in``
   * - east
     - M4
     - ``clk``, ``rst_n``, ``scan_*``, 19 pins
     - below the macro row (y = 3.71 to 26.32 um), from south to north ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``rst_n``, ``clk``, ``scan_out[0]`` to ``scan_out[7]``

The LEF obstructs M1 to M9 over the whole outline, so the top routes no wire across the block and reaches the signal pins only at the edges.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``clk``
     - east edge
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``ring_clk``
     - west edge
     - 10 ns
     - 10 ns

The two clocks have no phase relation, and the block synchronizes every crossing between them.
The port budgets count from the mean clock arrival at the block's registers (see Port timing), so the top must balance its own registers at each port against that arrival.

We measured the insertion delay with ``make clock-report`` on the routed layout of commit 89740b6.
The arrival at each register's clock pin is taken midway between early and late, from the clock pin of the block.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest
     - mean
     - latest
   * - ``clk``
     - SS
     - 15,637
     - 343.6 ps
     - 356.9 ps
     - 367.5 ps
   * - ``clk``
     - FF
     - 15,637
     - 206.8 ps
     - 216.7 ps
     - 225.5 ps
   * - ``ring_clk``
     - SS
     - 151
     - 150.6 ps
     - 152.8 ps
     - 153.2 ps
   * - ``ring_clk``
     - FF
     - 151
     - 86.1 ps
     - 89.8 ps
     - 90.3 ps

The port registers of ``clk`` lie within -9.4 to +8.7 ps of the mean at SS and -9.7 to +6.5 ps at FF.
The timing models give the clock tree as their minimum and maximum clock tree paths (at a clock slew of 20 ps).
These hold the derates and the SRAM macros' clock pins, which hang about 30 ps ahead of the registers, so they span wider than the table above.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 267.7 to 356.4 ps
     - 207.4 to 272.9 ps
     - 170.6 to 226.1 ps
   * - ``ring_clk``
     - 129.6 to 135.3 ps
     - 96.2 to 102.1 ps
     - 77.3 to 84.1 ps

These are the frozen database's models, written by ``make views`` at 3370b22. The ECO's models read 272.0 to 360.4 ps for ``clk`` at SS.

Resets
------

Both resets are active low and asynchronous, and each is synchronized inside the block by two flops.
The flops have no asynchronous reset, so each clock must run while its reset is asserted.
The minimum lengths are those of the Interface document, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - minimum length
     - clears
   * - ``rst_n``
     - east edge
     - 4 ``clk`` cycles
     - the core, its registers and the link channels
   * - ``ring_rst_n``
     - west edge
     - 4 ``ring_clk`` cycles
     - the ring node only

A core reset drops every line and every outstanding link request, so the link layer must be reset together with ``rst_n``.
From the third ``clk`` edge after ``rst_n`` falls, and the third ``ring_clk`` edge after ``ring_rst_n`` falls, the readies of that domain are low and the logic behind them is reset.
After ``rst_n`` rises the core clears its tags for about 130 cycles, and its readies and valids stay low until then.
The ring may stay up during a core reset, and the node answers requests with NOT_READY until the core is ready again.
Either reset may be asserted and released at any time, since each is synchronized inside the block.

Link layer
----------

The link layer must keep the ordering rules of the Interface document, section Link protocol.
The two that a link layer is most likely to break are these: a GO is offered only after its fill data has been transferred, and a snoop that follows a GO to the same line is offered only after that GO has been transferred.
For the full record rate the host must answer RdOwn within 4N - 8 cycles and DirtyEvict within 4N - 16 cycles (88 and 80 cycles with N = 24), as the Interface document derives.

Port timing
-----------

Each budget is the part of the clock period that the world outside the block may use, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``eng_*``
     - ``clk``
     - 445 ps
     - 445 ps
   * - ``link_*``
     - ``clk``
     - 555 ps
     - 555 ps
   * - ``snp_*``
     - ``clk``
     - 722 ps
     - 722 ps
   * - ``ring_*``
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - ``scan_*``, ``rst_n``
     - ``clk`` (``scan_in[7]`` and ``scan_out[7]`` on ``ring_clk``)
     - half the period
     - half the period

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.
``snp_req`` and ``snp_rsp`` have the largest external part, because the link layer packs snoop responses into the flit that it is sending in the same cycle, so the block drives and samples them straight from and into flops.

The timing models give these clock-to-output times of the frozen database, from the clock pin, at a clock slew of 20 ps and a load of 4 fF.

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - latest at SS
     - earliest at FF
   * - ``eng_ready``
     - ``clk``
     - 747.8 ps
     - 277.2 ps
   * - ``link_*``
     - ``clk``
     - 576.3 ps
     - 264.8 ps
   * - ``snp_*``
     - ``clk``
     - 514.4 ps
     - 279.1 ps
   * - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 626.5 ps
     - 297.1 ps
   * - ``ring_*``, ``scan_out[7]``
     - ``ring_clk``
     - 432.7 ps
     - 126.5 ps

Test
----

``scan_en`` selects shift for every scan flop and opens every clock gate.
It must be 0 in functional use, and both modes hold it constant, so the top must time it as a static signal.
In the shift mode both clocks run at 10 ns.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 2,233
     - inverted
   * - 1 to 6
     - ``clk``
     - 2,234 each
     - same polarity
   * - 7
     - ``ring_clk``
     - 151
     - inverted

Chain 7 holds every ``ring_clk`` flop, so it must be shifted with ``ring_clk``.
The kit's scan flop has only an inverted output, so the data inverts at most flops along a chain, and a pattern must follow the polarity of each flop.
The lengths and polarities were traced on the routed netlist of commit 562f988. The lengths are the same on 89740b6 and its ECO, and a new layout can change them.

Power
-----

The supply pins are VDD and VSS on M9, 26 straps of each, 1.6 um wide and running north to south from y = 1.07 to 140.68 um.
They stand in pairs, a VSS strap from x = 3.36 um and a VDD strap 2.6 um east of it, and the pairs repeat every 10.8 um.
M8 and M9 carry power only, and signals stay on M1 to M7.
The chip's grid must join every strap, and its bumps or straps above the block should lie over the block's own straps.

The block's own static drop is held to 2.5% of the supply on each rail.
The chip's grid above the pins adds its own drop, so the chip's share must leave the block's 2.5%.
For the drop analysis each SRAM macro is taken at a fixed power, since the macros have no power model of their own.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each
     - total
   * - ``fakeram_256x128`` (data, 256x128)
     - 8
     - 1.2 mW
     - 9.6 mW
   * - ``fakeregfile_128x64`` (tag, 128x64)
     - 4
     - 0.6 mW
     - 2.4 mW

The sign-off run at freeze read 1.34% (9.4 mV) of static drop and 64.7 mW of power on the workload run (run record "Sign-off at freeze").

Estimates
---------

The SRAM macros have a single typical timing view, which every corner uses with twice the cells' derate (10%).
The figures below rest on that view, so they are estimates:

- the minimum period of every timing model;
- the minimum clock tree paths of the models, which count the macros' clock pins;
- the setup and hold slack of both databases;
- the static drop and the power, which take the macros at the fixed power above.

No path from an input or to an output passes through a macro, so the models' port arcs and the clock-to-output times rest on the cells' views alone.

Changes at the ECO
------------------

The kit update bans every xp33-drive cell and the AOI333 and OAI333 families, and raises the extracted wire capacitance by 10% on M1 to M4 and by 5% on M5 to M7.
The ECO replaces the banned instances on the frozen database and keeps the macros and the other cells in place.
The outline, the pins and the supply pins do not change.
The figures come from the frozen database of 89740b6 and the ECO run on it at df7cad6, with the ECO's timing from ``signoff run --only slack`` on the scaled rules.

.. list-table::
   :header-rows: 1

   * - item
     - frozen
     - ECO
   * - database, commit
     - 89740b6
     - df7cad6
   * - extraction rules
     - the kit's, as installed
     - the kit update's rules, built as build/kit_update/rcx_patterns.rules
   * - banned instances
     - 21,665
     - 0
   * - instances replaced
     - none
     - 21,665: 18,560 by a permitted cell of the same function, 3,105 by a pair of cells
   * - placed cells
     - 59,726
     - 62,838
   * - standard cells at their frozen place, of those not replaced
     - all
     - 100% (38,061)
   * - macros at their frozen place
     - all 12
     - all 12
   * - setup slack, ``func``, SS
     - +44.0 ps
     - +19.8 ps
   * - hold slack, FF
     - +5.0 ps
     - +4.9 ps
   * - ``clk`` mean insertion delay, SS and FF
     - 356.9 and 216.7 ps
     - 362.3 and 220.0 ps
   * - changed ports, pins or supply pins
     - none
     - none (sign-off's frozen check on ports, pins, pin order, outline and clock tree)

The compact derivative
----------------------

The compact database holds the same RTL, ports, clocks, modes and targets as the frozen one, in an outline 18% smaller.
It was laid out on the updated kit from synthesis on, so it has no banned cell and needs no ECO.
Its views come from ``make views`` like the others, and the same checks hold them.
The figures below come from its layout of bb9b5a9; the sign-off figures are in the README.

.. list-table::
   :header-rows: 1

   * - item
     - frozen and ECO
     - compact
   * - die
     - 283.50 x 141.75 um (40,186 um2)
     - 256.50 x 128.25 um (32,895 um2)
   * - core
     - 279.18 x 139.59 um at (2.16, 1.08)
     - 252.18 x 126.09 um at (2.16, 1.08)
   * - data macro row
     - y = 28.9 to 112.9 um
     - y = 22.15 to 106.15 um
   * - extraction rules
     - the kit's (frozen), the kit update's (ECO)
     - the kit update's
   * - placed cells
     - 59,726 (frozen), 62,838 (ECO)
     - 62,498
   * - ``clk`` mean insertion at SS and FF (``make clock-report``)
     - 356.9 and 216.7 ps (frozen)
     - 339.0 and 205.6 ps
   * - ``clk`` port registers from the mean at SS
     - -9.4 to +8.7 ps (frozen)
     - -13.5 to +19.8 ps
   * - ``ring_clk`` mean insertion at SS and FF
     - 152.8 and 89.8 ps (frozen)
     - 122.8 and 67.2 ps

The pins keep their edges, layers and order, and move with the shorter edges:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place
   * - south
     - ``eng_*``, 1,424 pins
     - each port's 178 pins over one eighth of the core's width, x = 2.27 to 254.27 um
   * - north
     - ``link_wdata``, ``link_rdata``, 1,024 pins
     - quarters 0 and 1 at x = 4.24 to 100.96 um, quarters 2 and 3 at x = 155.58 to 252.25 um
   * - north
     - other ``link_*`` and ``snp_*``, 148 pins
     - x = 101.24 to 155.29 um
   * - west
     - ``ring_*``, 106 pins
     - y = 3.18 to 20.08 um, ``ring_clk`` at y = 11.20 um
   * - east
     - ``clk``, ``rst_n``, ``scan_*``, 19 pins
     - y = 3.52 to 19.69 um, ``clk`` at y = 12.49 um

The supply pins are the M9 straps at the same pitch of 10.8 um over the smaller outline.
A top that places the compact block must take its own timing models and SDC, since the reference pins of the port delays are registers of its own netlist.

The speed grade
---------------

The 1ghz database is the compact block with ``clk`` at 1.0 ns, released as 1.2 (commit 77c92d7).
It has the compact database's outline, ports, pin edges and order, macros, supply pins and extraction rules, and its views come from ``make views`` with the same checks.
Its constraints carry the speed grade's period and budgets, so a top must take its SDC and timing models, not the compact ones.
The figures below come from its layout of 4341b62; the sign-off figures are in the README.

.. list-table::
   :header-rows: 1

   * - item
     - compact (1.1)
     - 1ghz
   * - ``clk`` period
     - 1.111 ns
     - 1.0 ns
   * - port budgets, outside the block: engine, link, snoop, ring
     - 445, 555, 722 ps, 5 ns
     - 445, 500, 650 ps, 5 ns
   * - data macro row
     - y = 22.15 to 106.15 um
     - y = 26.47 to 110.47 um
   * - tag macros, west edges of the columns
     - x = 119.782 and 128.232 um
     - x = 119.782 and 128.340 um
   * - placed cells, SLVT share
     - 62,498, 1.30%
     - 64,120, 6.84%
   * - ``clk`` mean insertion at SS and FF (``make clock-report``)
     - 339.0 and 205.6 ps
     - 341.8 and 205.2 ps
   * - ``clk`` registers at SS: spread, port registers from the mean
     - 41.3 ps, -13.5 to +19.8 ps
     - 24.2 ps, -11.1 to +12.8 ps
   * - ``ring_clk`` mean insertion at SS and FF
     - 122.8 and 67.2 ps
     - 105.6 and 56.3 ps
   * - clock tree
     - 9 levels to every register, macro clock buffers hung on the tree nets
     - 7 to 8 levels, each macro clock buffer behind a tap at its tree net's driver

The ring and east pins move with the macro row, since they stand below it: ``ring_*`` at y = 3.18 to 24.35 um with ``ring_clk`` at y = 13.26 um, and ``clk``, ``rst_n`` and ``scan_*`` at y = 3.66 to 23.92 um with ``clk`` at y = 14.89 um.
The south, north and supply pins are where the compact database has them.
Power at 1.0 ns is in the README.

Spare cells and the metal-only change
-------------------------------------

The 1ghz_spare database is the 1ghz block with 40 clusters of spare cells, 600 cells and 40 tie cells (specification, section Spare cells).
It has the 1ghz database's outline, pins, macros, supply pins, extraction rules and constraints, and a top takes its own views, since its netlist differs.
Its clock tree has 356.6 ps of mean insertion at SS and 214.9 ps at FF (``make 1ghz_spare-clock-report``), against 349.4 and 210.7 ps in the 1ghz layout of the same RTL, with every register within 14.9 ps at SS.

The 1ghz_meco database is the 1ghz_spare layout with CTRL bit 2, halt on error (Interface document, section Halt on error).
Software that sets the bit stops the engine taking records one cycle after an error is captured, and resumes it by clearing ERR_INFO and writing enable; with the bit at 0, which is its reset value, the block behaves as 1ghz_spare does, so drivers written for the earlier releases need no change.
Its netlist, SPEF, timing models and SDC are its own: the ECO adds no port, but 59 nets have new wiring, 28 of them new.
The change was made in metal alone: every instance, fill included, keeps its master and place, and the pins, outline and timing of the ports are unchanged.
The masks that change are M1 to M6 and the vias V1 to V5; M7, M8, M9 and V6 to V9 are as in 1ghz_spare, which sign-off's frozen check proves.
The new wires are on M2 to M4, and M5 and M6 change only where a net whose pins changed had wire there before and was routed again.
Every other net keeps its wires.
The ECO used 28 spares (27 gates and the flop that holds the bit) in five clusters near the register unit (``regs0``, ``regs1``, ``s14``, ``s20``, ``arbiter0``), and left 572:

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - left
   * - INVx2
     - 7
     - 113
   * - BUFx2
     - 0
     - 40
   * - NAND2x1
     - 6
     - 114
   * - NOR2x1
     - 5
     - 115
   * - AOI21x1
     - 0
     - 40
   * - OAI21x1
     - 5
     - 35
   * - AOI22x1
     - 4
     - 76
   * - DFFHQNx1
     - 1
     - 39

The flop that holds CTRL bit 2 is on no scan chain, so the chains and their lengths are those of 1ghz_spare.
A further fix can use the spares left, of which the cluster ``arbiter1`` and the rest of ``regs1`` and ``arbiter0`` stand nearest the register unit and the arbiter.
