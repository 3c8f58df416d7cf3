Kit-update ECO
==============

The kit update bans every xp33 drive and the AOI333 and OAI333 families, and raises the extracted wire capacitance by 10% on M1 to M4 and by 5% on M5 to M7.
``make eco`` builds the updated kit from the installed one into build/kit_update/ and runs the ECO on the routed frozen database.
The record run started from the frozen database of 89740b6 and ran at df7cad6, in 94 s on 6 threads.

The updated kit
---------------

``scripts/kit_update.tcl`` lists the 120 banned masters (40 functions in LVT, SLVT and RVT) from the installed Liberty, and writes the layout tool's RC and a copy of the extraction rules with the capacitance scaled by layer.
``make kit-update-check`` reads the scaled figures back against the installed files and repairs a small netlist with the ban applied, and ``make kit-update-fault`` shows both checks failing on the installed kit.

What the frozen design held
---------------------------

The routed frozen design held 21,665 banned instances of 27 functions, and none of AOI333 or OAI333, which synthesis never picked.
The free-site figure counts the sites beside each instance in its row, with fill taken as free.

.. list-table::
   :header-rows: 1

   * - function
     - instances
     - with no free site beside
     - replaced by
   * - OAI22xp33
     - 8,495
     - 2,102
     - OAI22xp5, the same width
   * - INVxp33
     - 5,631
     - 1,192
     - INVxp67, the same width
   * - OAI322xp33
     - 2,452
     - 676
     - a pair of cells
   * - NOR2xp33
     - 1,640
     - 439
     - NOR2xp67, the same width
   * - NAND2xp33
     - 821
     - 328
     - NAND2xp5
   * - AOI21xp33, OAI21xp33
     - 460, 460
     - 167, 160
     - AOI21xp5, OAI21xp5
   * - 20 other functions
     - 1,706
     - 681
     - a stronger drive of the same function, or a pair where the kit has no other drive

The ECO
-------

``eco/eco.tcl`` finds the banned instances by query and swaps 18,560 of them for a permitted cell of the same function.
The kit has no other drive of 18 functions (OAI322, OAI32, OAI321, AOI32 and others), so each of those 3,105 instances becomes a pair of cells (``eco/replacements.tcl`` gives each pair and its pins).
Every other cell is locked while the detailed placer legalizes the new and the resized cells near their old places.
The ECO then times both modes at both corners on the updated RC, repairs setup, hold, slew and capacitance with the ban applied, routes the touched nets incrementally, fills, and writes the database as the flow variant ``eco``, whose final report and GDS merge take the scaled extraction rules.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - banned instances, before and after
     - 21,665, 0
   * - cells added, removed, resized
     - 6,217, 3,105, 18,588
   * - cells moved
     - 2,359, all of them replaced cells
   * - unreplaced standard cells at their frozen place
     - 38,061 of 38,061 (100%)
   * - macros moved
     - 0 of 12
   * - placed cells
     - 59,726 frozen, 62,838 after the ECO
   * - repair rounds, router markers at the end
     - 1, 0

Timing under the new parasitics
-------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - worst setup ``func`` SS
     - worst hold FF
     - source
   * - frozen database, installed rules
     - +44.0 ps
     - +5.0 ps
     - sign-off slack
   * - frozen database, updated RC
     - +27.7 ps
     - +8.3 ps
     - the ECO's own timing (global-route wires)
   * - banned cells replaced
     - -25.2 ps (TNS -327 ps), 8 slew misses
     - +8.6 ps
     - the ECO's own timing
   * - after one round of repair
     - +4.6 ps
     - +8.6 ps
     - the ECO's own timing
   * - ECO database, scaled rules
     - +19.8 ps
     - +4.9 ps
     - ``signoff run --only slack`` on the ECO configuration

The replacements cost setup because the pairs add a stage, and one round of sizing and buffering recovered it.
On the ECO database the project's own timing read +15.3 ps of setup at SS with the scaled rules, against +20.2 ps with the installed ones.

Checks on the ECO database
--------------------------

``signoff run signoff/nectarine_cwb_eco.toml --only slack,electrical,frozen,placement,routing,corners,parasitics`` passed every item: the ``[frozen]`` table holds ports, pins, pin order, outline and clock tree, and each corner took the scaled rules.
The project's own checks passed: no banned instance, the placement measure, SLVT 1.14%, scan shift through all eight chains, and the wire-capacitance check in both modes.

While the ECO was written it ran on the frozen database of 51adc47 (20,045 banned instances, 0 after, 100% of the 38,472 unreplaced cells in place).
Partial sign-off runs of the ECO configuration on that database passed frozen, slack, electrical, corners, parasitics, equiv, rtl, structure, placement, macros, grid, routing, clocks, drc, lvs, power (64.6 mW), ir, crossings, sdc, constrained and exceptions, with setup +10.4 ps at SS and hold +3.3 ps at FF.
Two things from those runs shaped the script.
The raised capacitance pushed a few test-enable pins over the slew limit, which case analysis hides in both modes, so the ECO times a third mode with scan_en free to find them.
Hold is repaired only where it is under 5 ps, since padding every endpoint near the margin cost 2,189 buffers.

Sign-off runs of the ECO configuration
--------------------------------------

The ECO configuration has its own rows in runs/signoff.csv, written at 53b88a8 by ``signoff run signoff/nectarine_cwb_eco.toml --record --only bench,size,placement,routing,slack,power`` (the checks that give the main figures).
At 0a5384e, from a clean checkout beside the project's workspace, ``signoff run signoff/nectarine_cwb_eco.toml --only`` with every check but the constraint audit (clocks, sdc, constrained, exceptions) and the project checks (rebuilt, levels, goals, faults, record) passed all 24 that it ran, while the frozen configuration's whole run had the audit going:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 396 s
   PASS  rtl          6 of 6 items passed, 942 s
   PASS  lvs          7 of 7 items passed, 636 s
   PASS  ir           2 of 2 items passed, 1746 s
   PASS  drc          3 of 3 items passed, 2132 s
   PASS  mutants      2 of 2 items passed, 2177 s
   SIGNOFF PARTIAL nectarine_cwb_eco (not signed off): 24 passed; not applicable: antenna; not run: clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its figures: setup +19.8 ps at SS and hold +4.9 ps at FF in both modes, power 64.8 mW, static IR drop 1.34% (9.4 mV), wire length 570,196 um, 0 router markers and 0 DRC violations in the 87 of 435 windows that the deck drew, and the netlist equal to the frozen netlist and to the RTL with ``scan_en`` at 0.

At fcda5f1, from a second clean checkout beside the project's workspace (the ECO rebuilt to the same DEF, sha256 a83ae96e), ``signoff run signoff/nectarine_cwb_eco.toml --record --only clocks,sdc,constrained,exceptions`` ran the constraint audit while the frozen configuration's recording run had its own going, and passed all four in 106 minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6368 s
   PASS  clocks       16 of 16 items passed, 6369 s
   PASS  constrained  19 of 19 items passed, 6370 s
   PASS  sdc          21 of 21 items passed, 6374 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared

It wrote the four audit figures to the ECO's rows: 68,710 timed endpoints, 18 exceptions covering 1,020 endpoints and a longest max delay of 11.111 ns, as in the frozen design.
``clk`` latency at SS is 361.7 ps against 355.7 ps in the frozen design, with skew 26.1 ps and port skew 10.3 ps: the scaled wire capacitance slows the tree by about 6 ps and leaves its balance.

Release run of the ECO configuration
------------------------------------

At 713ba80, with the record complete, ``make signoff SIGNOFF_PARTS=eco SIGNOFF_ARGS=--release`` ran from a clean checkout beside the project's workspace.
The frozen database and the ECO were kept from the same inputs (the ECO's DEF sha256 a83ae96e, as in every earlier run), and the sign-off command took 117 minutes, the constraint audit ending at 7,002 s.
It gave SIGNOFF PASS as a release run: 30 checks passed, record among them with all 23 recorded figures equal, and four were not applicable.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 571 s
   PASS  exceptions   3 of 3 items passed, 6997 s
   PASS  clocks       16 of 16 items passed, 6998 s
   PASS  constrained  19 of 19 items passed, 6998 s
   PASS  sdc          21 of 21 items passed, 7002 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nectarine_cwb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the record: setup +19.8 ps at SS and hold +4.9 ps at FF on the scaled rules, power 64.8 mW, static IR drop 1.34%, 0 DRC violations and 0 router markers, LVS passed, the netlist equal to the frozen netlist and to the RTL, mutants 100% and 90%, and ``clk`` latency 361.7 ps at SS with skew 26.1 ps and port skew 10.3 ps.
The project's ECO checks passed in the same run: the kit update (120 banned masters, capacitance 1.10 on M1 to M4 and 1.05 on M5 to M7) and its ban seen by repair, no banned instance among 163,719, all 12 macros unmoved and 100% of the 38,061 unreplaced cells at their frozen place, SLVT 1.14%, 8 scan chains with 64 bits shifted through each, and the wire-capacitance check at slow and fast.
The check lines are in runs/eco/checks_release.txt.
