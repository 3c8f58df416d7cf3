Layouts of the request order
============================

Every configuration was laid out again from the RTL of 97bdd23, in which a DirtyEvict that has waited a cycle goes ahead of a RdOwn while at least 12 ownership entries are free (run record "Push entries released at the write data", section Request order at short RdOwn round trips).
The settings are those of b641f7d, and every layout was built in the workspace at 8 threads from commit 3ca033f.
Two settings changed in this round, after the first layouts: the compact derivative's macro clock buffers hang on tap buffers (section Macro clock taps in the compact derivative, commit 7935581), and the derivative, the speed grade and the spare base balance the routed clock tree by Vt flavour (section Clock balance after detailed routing, commits 3c26b18 and 50ac6ce).
The table below holds the first layouts; the compact, speed grade, spare base and metal-only ECO rows are superseded by those sections' tables.

Layouts and partial runs
------------------------

Each layout passed a partial sign-off run of slack, electrical, placement and size (``signoff run CONFIG --only slack,electrical,placement,size``).
Placed cells and routed utilization come from ``make check-utilization-routed`` (``check-utilization-eco`` for the ECO), the floorplan utilization from ``make check-floorplan``, and the overflow from the final congestion report of the flow's global routing.
Detailed routing ended with no violation in every flow log.

.. list-table::
   :header-rows: 1

   * - configuration
     - DEF sha256
     - setup at SS
     - hold at FF
     - placed cells
     - utilization, floorplan / routed
     - global-route overflow
   * - frozen
     - 13e6fb16
     - +29.3 ps
     - +5.9 ps
     - 66,241
     - 55.11% / 59.34%
     - 63 edges
   * - kit-update ECO
     - cadcf404
     - +22.8 ps
     - +7.9 ps
     - 69,845
     - same netlist / 60.24%
     - not measured
   * - compact
     - e5024fe1
     - +36.2 ps
     - +6.4 ps
     - 70,998
     - 68.09% / 73.83%
     - 2,735 edges
   * - 1ghz
     - c8089575
     - +17.2 ps
     - +8.2 ps
     - 72,028
     - 68.10% / 74.25%
     - 97 edges
   * - 1ghz_spare
     - 3c4eb57a
     - +20.4 ps
     - +4.7 ps
     - 72,329
     - 68.10% / 73.99%
     - 115 edges
   * - 1ghz_meco
     - 609230e1
     - +20.3 ps
     - +5.3 ps
     - 72,329
     - same netlist / 73.99%
     - not measured

The same configurations on the RTL of c87556d gave setup +30.4, +10.9, +38.9, +11.8, +9.9 and +9.2 ps and hold +4.7, +4.4, +8.5, +7.0, +9.0 and +9.0 ps in the same order (run record "Push entries released at the write data", section Layouts).
The frozen layout had been made once before from this RTL, and the clean clone of the whole run below rebuilt it with the same DEF.

The compact derivative's global routing overflows 2,735 gcell edges, 705 on M2, 897 on M4 and 1,130 on M6, against 250 on the RTL of 829221d; its detailed routing clears them, and where they lie was not traced.
The speed grade and the spare base, with their skid regions and taller south band, overflow 97 and 115.

The halt-on-error ECO on the new spare base used 28 spares and routed 59 nets again, 31 of which had wire, with no router marker.

The frozen design's own checks pass apart from the listed misses: the kit update's wire capacitance (``wire_cap``) is met at both corners, SLVT is 1.42%, the 8 scan chains hold 17,650 flops and shift 64 bits each.
The ECO keeps all 12 macros and 99.98% of its 42,325 unreplaced cells at their frozen place, and has no banned instance.

Clock tree of the frozen layout
-------------------------------

``make clock-report`` on the frozen layout gives ``clk`` insertion from 338.6 to 375.2 ps at SS (36.6 ps) and from 200.2 to 224.5 ps at FF, with the port registers from -13.0 to +17.7 ps of the mean at SS, within the 20 ps of the specification's section Clock tree.
On the RTL of c87556d the port registers reached +22.4 ps.
``make clock-sink-trace`` shows the 300 latest registers as gated flops of the tracker's push entries in the north hub (level 9 and 10, 371.0 ps mean), and the earliest spread over the slices, so the frozen tree keeps a register spread above 20 ps, as release 1.0's did (23.9 ps).
The speed grade's macro clock taps were not tried on the frozen flow.

Proofs
------

``make proofs`` passes on this RTL (33 minutes at ``-j4``): the tracker's proof and the proofs of mutants 94 and 104 hold by k-induction, and both broken variants end undecided.
The mutant-94 miter now compares the tracker's new ``own_room`` output as well; an earlier attempt with the output left out was stopped after 53 minutes of induction and is not counted.

Macro clock taps in the compact derivative
------------------------------------------

``make compact-clock-report`` on the first compact layout of this RTL (DEF c2d1ce8b, built with the settings of b641f7d) gave ``clk`` insertion from 326.6 to 407.3 ps at SS (80.7 ps) and port registers up to +56.3 ps from the mean.
``make compact-clock-sink-trace`` put the 300 latest registers in the south hub (the released-line table's entries and ingress records, all behind gates at level 10), 50 ps after the mean and already 45 ps late on the builder's estimate.
Walking their clock paths up the tree found the cause that release 1.1 had (specification, section Compact derivative): three macro clock buffers (0, 1 and 4) hang on ``clknet_4_7_0_clk``, a BUFx6f whose only other load is the branch to these registers, and two more (8 and 9) on the net above it.
The speed grade drives each macro clock buffer from a tap buffer beside the tree net's driver, and the compact derivative now does the same (``MACRO_CLOCK_TAP`` moves from the speed grade's settings to the derivative's, so the speed grade and the spare base are unchanged, and the speed grade rebuilt with the same DEF).

.. list-table::
   :header-rows: 1

   * - compact layout
     - DEF sha256
     - ``clk`` at SS, earliest to latest
     - port registers from the mean
     - setup at SS
     - hold at FF
     - placed cells
     - global-route overflow
   * - macro buffers on the tree nets
     - c2d1ce8b
     - 326.6 to 407.3 ps (80.7)
     - -22.9 to +56.3 ps
     - +31.2 ps
     - +8.4 ps
     - 70,705
     - 2,755 edges
   * - macro buffers on taps
     - e5024fe1
     - 326.5 to 362.0 ps (35.5)
     - -11.9 to +21.0 ps
     - +36.2 ps
     - +6.4 ps
     - 70,998
     - 2,735 edges

The latest registers are still the south hub's gated flops, 16.5 ps after the mean, and the derivative's clock report holds no limit, as for release 1.1; the balance of the next sections takes the spread to 16.4 ps.

Clock reports of the speed grade and the spare base
---------------------------------------------------

The project's clock report holds the speed grade's register spread to 25 ps and its port registers to 20 ps of the mean, and the spare base's to 20 and 20 ps (specification, sections Clock tree and Speed grade).
On these layouts both fail:

::

   make 1ghz-clock-report
   clk       slow    17499   334.0   343.4   365.6    6091    -9.3     7.9    9.3
   FAIL skew_slow: clk registers spread over 31.6 ps (at most 25), port registers within 9.3 ps of the mean (at most 20)
   PASS skew_fast: clk registers spread over 24.6 ps (at most 25), port registers within 7.2 ps of the mean (at most 20)
   make 1ghz_spare-clock-report
   clk       slow    17539   328.2   345.1   367.9    6091   -16.7    17.0   17.0
   FAIL skew_slow: clk registers spread over 39.8 ps (at most 20), port registers within 17.0 ps of the mean (at most 20)
   FAIL skew_fast: clk registers spread over 28.2 ps (at most 20), port registers within 11.2 ps of the mean (at most 20)

Release 1.2's speed grade spread over 24.2 ps and the spare base of release 1.3 over 16.1 ps; the layouts of 829221d and c87556d were not measured.
In both, the latest registers are gated flops of the tag pipeline's data stages (``p1_data``, ``p2_data``, ``p3_data``), whose gate copies serve groups spread from the hub into slice 1, with one leaf buffer up to 67 um from its copy.
In the speed grade the latest and earliest 300 registers lie 4 ps apart on the builder's estimate and 19 ps apart once extracted (the earliest branch's stage 5 comes out 16 ps faster than estimated, the latest's 8 ps), the difference that the specification's section Speed grade describes.
In the spare base they lie 18 ps apart already on the estimate, within the builder's bound of 20 ps, and extraction adds 10 ps.
Both point to the same remedy: balancing the routed tree on extracted arrivals, which the builder cannot see.

Clock balance after detailed routing
------------------------------------

The compact derivative, whose flow holds the script, the speed grade and the spare base run flow/compact/clock_balance.tcl after detailed routing.
It extracts the routed wires, takes every ``clk`` register's late arrival at SS and early arrival at FF, and moves single cells of the tree between Vt flavours: a buffer or gate copy above one of the 30 earliest registers goes from LVT to RVT, one above the 30 latest from LVT to SLVT, alternately, at the corner whose spread is larger.
A cell is moved only if its registers stay at least 1 ps (SS) and 0.5 ps (FF) inside the current spread after an assumed shift of 8 ps and 5 ps.
The flavours share footprint and pins, so no wire changes, and detailed routing is not repeated.
The goal is 21 ps for the speed grade (limit 25 ps), and 16 ps for the spare base (limit 20 ps) and the compact derivative (no limit in its clock report, 20 ps in the specification's section Clock tree).

The first flow run stopped on a gate copy, which the flow holds as placed and which the router's database then bars from a change of master (ODB-0368), so the script lifts that hold for the swap. A version that ranked the registers by their SS arrival only stopped the spare base at 20.2 ps at FF against 20, so the registers are now ranked at the corner with the larger spread.

::

   1ghz        Clock balance: registers spread over 32.5 ps at SS and 23.7 ps at FF before
               Clock balance: 11 cells to RVT and 11 to SLVT, registers spread over 20.9 ps at SS and 19.6 ps at FF
   1ghz_spare  Clock balance: registers spread over 40.5 ps at SS and 27.4 ps at FF before
               Clock balance: 200 cells to RVT and 200 to SLVT, registers spread over 16.7 ps at SS and 16.3 ps at FF
   compact     Clock balance: registers spread over 39.8 ps at SS and 19.4 ps at FF before
               Clock balance: 20 cells to RVT and 20 to SLVT, registers spread over 15.8 ps at SS and 15.9 ps at FF

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256
     - ``clk`` spread at SS / FF
     - port registers from the mean, SS / FF
     - setup at SS
     - hold at FF
   * - 1ghz, builder's tree
     - c8089575
     - 31.6 / 24.6 ps, failed
     - 9.3 / 7.2 ps
     - +17.2 ps
     - +8.2 ps
   * - 1ghz, balanced
     - bbfe54cb
     - 18.5 / 20.3 ps, passed (25)
     - 8.8 / 8.8 ps
     - +18.2 ps
     - +8.2 ps
   * - 1ghz_spare, builder's tree
     - 3c4eb57a
     - 39.8 / 28.2 ps, failed
     - 17.0 / 11.2 ps
     - +20.4 ps
     - +4.7 ps
   * - 1ghz_spare, balanced
     - 373ce9c2
     - 14.9 / 17.4 ps, passed (20)
     - 6.6 / 6.9 ps
     - +19.9 ps
     - +3.0 ps
   * - 1ghz_meco on the balanced base
     - 98583967
     - same tree
     - same tree
     - +19.9 ps
     - +2.8 ps
   * - 1ghz_meco, other nets held
     - 38b8c580
     - same tree
     - same tree
     - +19.9 ps
     - +2.9 ps
   * - compact, macro clock taps
     - e5024fe1
     - 35.5 / 21.2 ps
     - 21.0 / 10.3 ps
     - +36.2 ps
     - +6.4 ps
   * - compact, taps and balanced
     - 69f121f5
     - 16.4 / 17.6 ps
     - 9.2 / 6.6 ps
     - +38.5 ps
     - +6.3 ps

The figures of the clock report are the project's measure (midway between early and late arrival), and those of the balance its own late and early arrivals, so they differ by up to a picosecond.
The spare base's 400 moved cells leave its SLVT share at 6.01% (the speed grade's 22 at 5.98%); the spare base's hold fell from +4.7 to +3.0 ps at sign-off, where the moved cells shift capture clocks against the flow's hold repair, which ran before.
The halt-on-error ECO on the balanced base used 28 spares and routed 59 nets again, as before.

To see that the moved cells break nothing else, the balanced layouts took further partial runs: the speed grade passed structure, grid, macros, equiv, lvs, parasitics, corners, routing and drc (9 of 9), and the spare base equiv, rtl, structure, crossings, macros, grid, routing, drc, lvs, corners, parasitics, power, ir and gatesim (14 of 14, power 71.5 mW on the workload).
The constraint audit and the RTL checks were not run on them.

Whole sign-off run of the frozen layout
---------------------------------------

``make signoff SIGNOFF_PARTS=frozen SIGNOFF_ARGS=--record`` on a clean clone of 3ca033f beside the workspace rebuilt the frozen layout with the same DEF (sha256 13e6fb16) and ended the sign-off command with SIGNOFF PASS: 28 checks passed, and the figures went into ``runs/signoff.csv``.
The constraint audit took 10,873 s of the 201 minutes, against 5,950 s in the run of 74401d6; this run shared the machine with the layouts and partial runs above, and the audit was not timed alone.

::

   PASS  slack        36 of 36 items passed, 910 s
   PASS  lvs          7 of 7 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 2187 s
   PASS  sdc          21 of 21 items passed, 10873 s
   figures: ... power_mw=65.141 period_ns=1.111 setup_slack_ns=0.029344 hold_slack_ns=0.005913
   SIGNOFF PASS nectarine_cwb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same ``make signoff`` passed apart from the listed placed-cell miss (66,241): the kit update's wire capacitance is met at both corners (the layout of c87556d missed it by 2.37 ps of hold), SLVT is 1.42%, 8 scan chains of 17,650 flops shift, the X check and 11 of 11 four-state runs pass, and so do all 37 directed runs, the 27 rate runs included.
The clock report is the one in section Clock tree of the frozen layout, and the layout has 6,319 hold buffers.
The sign-off's rtl check notes that one of its 55,291 compare points, ``u_tracker.own_room`` (the ownership-room flag, registered from a count of 24 valid flags), rests on 20,000 random cycles rather than a proof.
All lines are in ``runs/signoff_mended/checks_record_3ca033f.txt``.

Whole sign-off run of the kit-update ECO
----------------------------------------

``make signoff SIGNOFF_PARTS=eco SIGNOFF_ARGS=--record`` on a clean clone of 0c68f75 beside the workspace rebuilt the frozen layout (DEF 13e6fb16) and the ECO on it (DEF cadcf404), the DEFs of the partial runs above, and ended the sign-off command with SIGNOFF PASS: 29 checks passed, frozen 5 of 5 among them, and the figures went into ``runs/signoff.csv``.
The run took 169 minutes; the constraint audit ended at 8,456 s, and the machine built three other layouts beside it in its first hour.

::

   PASS  slack        36 of 36 items passed, 438 s
   PASS  frozen       5 of 5 items passed, 568 s
   PASS  drc          3 of 3 items passed, 1341 s
   PASS  sdc          21 of 21 items passed, 8456 s
   figures: ... power_mw=65.521 period_ns=1.111 setup_slack_ns=0.022761 hold_slack_ns=0.00786
   SIGNOFF PASS nectarine_cwb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's ECO checks in the same ``make signoff`` passed: the kit update (120 banned cells, capacitance scaled by 1.10 on M1 to M4 and 1.05 on M5 to M7), no banned master picked by repair and no banned instance among 171,224, all 12 macros unmoved and 99.98% of the 42,325 unreplaced cells at their frozen place, SLVT 1.41% of 69,845 cells, 8 scan chains of 17,650 flops shifting 64 bits each, the update's wire capacitance met in both modes, and all 37 directed runs, the 27 rate runs included.
All lines are in ``runs/signoff_mended/checks_record_0c68f75_eco.txt``.

Whole sign-off run of the compact derivative
--------------------------------------------

``make compact-final-def`` on a clean clone of 0c68f75 rebuilt the derivative's layout with its taps and balanced tree (DEF 69f121f5, as in the partial runs above), and ``make signoff SIGNOFF_PARTS=compact SIGNOFF_ARGS=--record`` in the same clone ended the sign-off command with SIGNOFF PASS: 28 checks passed, and the figures went into ``runs/signoff.csv``.
The sign-off command took 6,795 s, all but about five minutes of it the constraint audit, with the machine otherwise quiet after the first 20 minutes; ``make signoff`` took 130 minutes.

::

   PASS  slack        36 of 36 items passed, 383 s
   PASS  drc          3 of 3 items passed, 1160 s
   PASS  rtl          7 of 7 items passed, 1264 s
   PASS  sdc          21 of 21 items passed, 6795 s
   figures: ... power_mw=65.48 period_ns=1.111 setup_slack_ns=0.03851 hold_slack_ns=0.00633
   SIGNOFF PASS nectarine_cwb_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same ``make signoff`` passed apart from the two listed misses, the floorplan utilization (68.09% against 65%) and the placed cells (70,998): the outline, pins, macros, rows, scan chains and supplies of the floorplan check, SLVT 2.69%, no banned instance among 146,826, scan chains and shift, the update's wire capacitance, the X check, 11 of 11 four-state runs and all 37 directed runs.
The clock report gave ``clk`` from 330.9 to 347.3 ps at SS (16.4 ps) with port registers from -7.2 to +9.2 ps of the mean, and 192.0 to 209.6 ps at FF; the hold-class report counts 6,194 hold buffers, 4,183 of them on input-port paths, 814 on register, 803 on scan and 394 on macro paths.
All lines are in ``runs/signoff_mended/checks_record_0c68f75_compact.txt``.

Whole sign-off run of the speed grade
-------------------------------------

``make signoff SIGNOFF_PARTS=1ghz SIGNOFF_ARGS=--record`` on a clean clone of 57b2174, which differs from 0c68f75 in documents and run records only, ran synthesis again; the netlist and the layout's other inputs gave the same stamp as the speed grade's layout built in a clean clone of 0c68f75 into the same build folder, so that layout was kept (DEF bbfe54cb, the one of the partial runs above).
The sign-off command ended with SIGNOFF PASS: 28 checks passed, and the figures went into ``runs/signoff.csv``.
It took 6,435 s, with two syntheses and a metal-only ECO of the spare base running beside it in its first half hour and the machine otherwise quiet; ``make signoff`` took 127 minutes.

::

   PASS  slack        36 of 36 items passed, 372 s
   PASS  rtl          7 of 7 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 1085 s
   PASS  sdc          21 of 21 items passed, 6435 s
   figures: ... power_mw=71.616 period_ns=1 setup_slack_ns=0.018245 hold_slack_ns=0.008212
   SIGNOFF PASS nectarine_cwb_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same ``make signoff`` passed apart from the two listed misses, the floorplan utilization (68.10% against 65%) and the placed cells (72,028): the outline, pins, macros, rows, scan chains and supplies of the floorplan check, SLVT 5.98%, no banned instance among 143,674, scan chains and shift, the update's wire capacitance, the X check, 11 of 11 four-state runs and all 37 directed runs.
The clock report gave ``clk`` from 339.9 to 358.4 ps at SS (18.5 ps, at most 25) with port registers from -8.4 to +8.8 ps of the mean (at most 20), and 201.9 to 222.1 ps at FF (20.3 ps); the hold-class report counts 6,686 hold buffers, 4,414 of them on input-port paths, 861 on register, 796 on scan and 615 on macro paths.
All lines are in ``runs/signoff_mended/checks_record_57b2174_1ghz.txt``.

Whole sign-off run of the spare base
------------------------------------

``make signoff SIGNOFF_PARTS=1ghz_spare SIGNOFF_ARGS=--record`` on a clean clone of 57b2174 ran synthesis again; the netlist and the layout's other inputs gave the same stamp as the spare base's layout built in a clean clone of 0c68f75 into the same build folder, so that layout was kept (DEF 373ce9c2, the one of the partial runs above).
The same clone had rebuilt the metal-only ECO on it first, with the same DEF 98583967, while the speed grade's run went on.
The sign-off command ended with SIGNOFF PASS: 28 checks passed, and the figures went into ``runs/signoff.csv``.
It took 8,484 s, with the machine otherwise quiet after the speed grade's own checks in its first ten minutes; ``make signoff`` took 160 minutes.

::

   PASS  slack        36 of 36 items passed, 417 s
   PASS  rtl          7 of 7 items passed, 1075 s
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  sdc          21 of 21 items passed, 8484 s
   figures: ... power_mw=71.507 period_ns=1 setup_slack_ns=0.019932 hold_slack_ns=0.003022
   SIGNOFF PASS nectarine_cwb_1ghz_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same ``make signoff`` passed apart from the two listed misses, the floorplan utilization (68.10% against 65%) and the placed cells (72,329): the outline, pins, macros, rows, scan chains and supplies of the floorplan check, SLVT 6.01%, no banned instance among 144,663, scan chains and shift, the update's wire capacitance, the X check, 11 of 11 four-state runs and all 37 directed runs.
The clock report gave ``clk`` from 349.1 to 364.0 ps at SS (14.9 ps, at most 20) with port registers from -6.6 to +6.0 ps of the mean (at most 20), and 206.0 to 223.3 ps at FF (17.4 ps); the hold-class report counts 6,714 hold buffers, 4,676 of them on input-port paths, 991 on register, 603 on scan and 444 on macro paths.
The spare check found 40 clusters of 15 cells with tie fan-out 31 each, 600 spares and 40 tie cells (0.88% of 72,329 cells), every spare flop on ``clk``, and every one of 5,042 points of the core outside the macros within 59.9 to 61.2 um of a spare of each kind (limit 62 um).
All lines are in ``runs/signoff_mended/checks_record_57b2174_1ghz_spare.txt``.

Whole sign-off run of the metal-only ECO
----------------------------------------

``make signoff SIGNOFF_PARTS=1ghz_meco SIGNOFF_ARGS=--record`` on a clean clone of af3ffeb, on a machine whose build folder started empty, ran synthesis and rebuilt the spare base (DEF 373ce9c2) and the metal-only ECO on it (DEF 98583967), the DEFs of the partial runs above.
The sign-off command failed its frozen check, which holds M7 to M9 and V6 to V9 to the spare base:

::

   FAIL  frozen       9 of 11 items passed, 529 s
           fail layer/M7: 1 changes: clknet_leaf_0_u_tag_pipe_u_icg_p1_u_cell_copy1_gclk (VIA67 new at 84.112 18.576)
           fail layer/V6: 1 changes: clknet_leaf_0_u_tag_pipe_u_icg_p1_u_cell_copy1_gclk (VIA67 new at 84.112 18.576)

The clock net is none of the 59 nets that the ECO routes again.
The router cleared the 20 spacing faults of its first pass by moving wires of neighbouring nets as well, and so rerouted this clock net's M3 to M7 wires near (84.1, 18.2) um, with a new VIA67, and about a dozen untouched signal nets on M1 to M4 (72 nets changed on M3 against 59 rerouted).
The ECO of the releases' RTL passed the same check, so whether a frozen layer moves depends on where the new wires fall.
The run was stopped after the frozen check; the checks done by then had passed, and the constraint audit and the own checks did not run.

We tried four holds on the same database in a scratch folder, each a single router run:

.. list-table::
   :header-rows: 1

   * - hold on the other nets
     - router markers
     - nets changed (M3)
     - layers above M6 changed
   * - none (the ECO of af3ffeb)
     - 0
     - 72
     - M7, V6
   * - router limited to M2 to M4
     - 186,829
     - not read
     - not read
   * - do-not-touch flag on every other net
     - 0
     - 72
     - M7, V6 (the router ignores the flag)
   * - clock nets' wires fixed
     - 0
     - 69
     - none
   * - every other net's wires fixed
     - 0
     - 59
     - none

The ECO script now sets the wire type of every net that it does not route again to fixed for the router's run and back after (7950e5c).
The router's violations then fall from 15 to 8, 1 and none (20, 2 and none before), and ``make meco-layer-report`` lists only the 59 rerouted nets on M1 to M4 and the 5 and 3 of them that had wire on M5 and M6.
The ECO rebuilt with this script in the first clone gave DEF 38b8c580, and a partial run on it (frozen, electrical, slack, lvs, drc) passed before the change was committed.

``make signoff SIGNOFF_PARTS=1ghz_meco SIGNOFF_ARGS=--record`` on a clean clone of 7950e5c, into the same build folder, ran synthesis again and rebuilt the spare base with the same DEF 373ce9c2, since the stamp of a layout's inputs holds the checkout's path, and then the ECO (DEF 38b8c580).
The sign-off command ended with SIGNOFF PASS: 29 checks passed, frozen 11 of 11 among them, and the figures went into ``runs/signoff.csv``.
It took 5,906 s with the machine otherwise quiet after CI's run on the same commit in its first 20 minutes; ``make signoff`` took 132 minutes.

::

   PASS  slack        36 of 36 items passed, 452 s
   PASS  frozen       11 of 11 items passed, 555 s
   PASS  equiv        6 of 6 items passed, 580 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  sdc          21 of 21 items passed, 5906 s
   figures: ... power_mw=71.511 period_ns=1 setup_slack_ns=0.019877 hold_slack_ns=0.002855
   SIGNOFF PASS nectarine_cwb_1ghz_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - 1ghz_meco
     - DEF
     - frozen
     - setup at SS
     - hold at FF
     - nets changed on M1 to M4
   * - af3ffeb
     - 98583967
     - 9 of 11, failed
     - +19.9 ps
     - +2.8 ps
     - 72 (M3)
   * - 7950e5c
     - 38b8c580
     - 11 of 11
     - +19.9 ps
     - +2.9 ps
     - 59

The project's own checks in the same ``make signoff`` passed apart from the listed placed-cell miss (72,329): SLVT 6.01%, no banned instance among 144,663, scan chains and shift, the update's wire capacitance, the halt-on-error bench (3 of 3 runs), and all 37 directed runs on the patched copy.
``make halt-bench-fault`` in the same clone showed the halt-on-error bench failing all 3 runs on the RTL without the patch.
The clock report gives the spare base's figures within 0.1 ps (14.9 ps of spread at SS, port registers within 6.6 ps of the mean), since the ECO moves no clock wire, and the hold-class report counts the base's 6,714 hold buffers.
The layer report lists the 59 rerouted nets on M1 to M3, 41 of them on M4, and only 5 and 3 of them on M5 and M6, where their old wires were taken out.
The path report gives the changed registers +248.7 ps of setup at SS (``u_regs.reg_rdata[2]``) and +37.7 ps of hold at FF (``u_regs.enable``) at worst, with the new flag's flop ``spare_s14_dff0`` at +473.5 and +52.7 ps.
The spare check found 28 spares used, 572 left, and every point of the free core within 59.9 to 61.2 um of a spare of each kind.
All lines are in ``runs/signoff_mended/checks_record_7950e5c_1ghz_meco.txt``, and those of the failed run in ``checks_record_af3ffeb_1ghz_meco.txt``.

Pictures
--------

``make placement-image`` and its ``compact-``, ``1ghz-`` and ``1ghz_spare-`` forms drew runs/placement.png, runs/compact_placement.png, runs/1ghz_placement.png and runs/1ghz_spare_placement.png from these layouts.

Rate at other queue spacings
----------------------------

``make rate-sweep`` places the eight completion queues 4 KiB apart at 24 entries and 32 KiB apart at 40, and ``RATE_SWEEP_QUEUE_KIB`` now sets one spacing for both.
With 4 KiB and with 32 KiB at both sizes, the sweep of this RTL gives ``phases run: 1890`` and ``phases below one record a cycle: none`` each, about 9 minutes a sweep.
At 4 KiB the queues' first lines fall into two sets and at 32 KiB into one, and larger spacings map them the same way as 32 KiB.
Spacings of 1 and 2 KiB were started and stopped: each queue holds 64 lines (4 KiB), so the queues overlap and records meet lines whose push has not completed, which the interface's rate statement excludes, and those runs do fall below one record a cycle (0.9375 at 24 entries, 88/80, with 1 KiB).
