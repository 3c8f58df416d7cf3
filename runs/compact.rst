Compact derivative
==================

The compact derivative lays the frozen RTL out again on the updated kit in a die of 256.50 x 128.25 um (specification, section Compact derivative).
Every layout below started from the same synthesized netlist of the updated kit (46,584 instances), took four to five minutes to GDS on 8 threads, and repeated exactly.
Router markers come from the detailed router's last round, slack from the flow's final report on extracted wires at SS, and cells from the project's placed-cell check.

Routing at the tag pins
-----------------------

The first layout (run 1) placed with 89 gcell edges of global-route overflow, but the detailed router stopped after seven rounds with markers it could not clear:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1322.
   [WARNING DRT-9910] 1322 violations are left after 7 rounds; this layout does not close.
   [ERROR RCX-0577] 106 faults of the layout; no parasitics are kept.

All 1,322 lay on M4 at x = 119.8 and 136.6 um, which are the pin edges of the two tag macro columns.
They were corner spacing, metal spacing and end-of-line faults between a signal net and VDD or VSS, such as:

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:_016879_ net:VDD
   	bbox = (119.8430, 30.8880) - (119.8660, 30.9120) on Layer M4

The tag pins are 24 nm squares at the macro edge, and the macro's M4 supply pins start 48 nm inside it.
The router ended each wire on the cross track 35 nm inside the edge, so the wire's end reached the supply pins.

We first took this for crowding, since the hub is 27 um narrower than in release 1.0 and holds 10 to 25% more cells within 5 um of the pin edges.
A hard placement blockage of 3 um beside each pin edge (run 2) stopped detailed placement, because 498 endcaps of the rows there stood inside it (DPL-0033).
A soft one (run 3) left 1,309 markers at the same places, so crowding was not the cause.

The columns' x position against the track grids was.
The shared macro script puts each pin edge 1 nm past an M4 cross track (36 nm pitch), which holds in both layouts, but the M5 tracks (48 nm) crossed the pins at other offsets than in 1.0.
1.0's pin edges lie 118 and 80 nm past a multiple of 144 nm, the derivative's lay 10 and 116 nm past one.
Moving both columns 36 nm west (``TAG_COLUMN_SHIFT`` in the derivative's settings, run 4) restores 1.0's offsets, and the router then closed in five rounds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5267.
   ...
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 0.

We did not find out which rule of the router's pin access makes the offset matter.
The data macros east of the hub also moved by half an M5 pitch against 1.0, and their pins routed clean in every run.

Clock tree
----------

Run 4 opened RVT to repair, and the tree builder then built the whole tree from RVT buffers:

.. code-block:: text

   [INFO CTS-0934] Fewer kinds of cells cost less here, so the tree keeps to the families of BUFx10_ASAP7_75t_R. -buf_list names other cells.
   [INFO CTS-0995] The tree is deep. Paths lose less if cells that lie far apart are joined in twos to fours, so it is built that way.
   [INFO CTS-0102]  Path depth 9 - 12

Run 5 gives the builder the twelve LVT buffers from BUFx2 to BUFx24 (``CTS_ARGS``).
The tree then branches three to nine ways at the top and puts nine cells before every register, against 10 to 12 in 1.0.

The fanout-1 buffers stay.
Each x4 gate copy drives its 32 flops through one leaf buffer, because it cannot meet the builder's leaf slew aim of 37.8 ps alone, and the builder always balances gated branches against the rest of the tree.
So each plain branch gets a buffer of fanout one at the gate's level: 183 BUFx2 of fanout one stand at level 8.
On a copy of the placed database we tried the gate copies as leaves (register clock slew up to 228 ps), the x8 gate (35 ps later), groups of 16 flops (skew 44 ps, 219 more hold buffers), a skew bound of 64 ps (only 13 fanout-1 buffers left, but 38 ps of skew, beyond the specification's 20 ps bound) and the builder's useful-skew settings (the same tree).
None of them gave a shorter tree within the skew bound, so the derivative keeps the padding.

The table compares run 5 with release 1.0's frozen layout.
Insertion and port spread come from ``make compact-clock-report`` on extracted wires, levels from ``make compact-clock-tree-report``, hold buffers from ``make compact-hold-class-report``, and clock power from sign-off's power check.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, frozen
     - RVT tree
     - run 5, LVT tree
   * - levels to plain / gated flops
     - 10 to 12
     - 9 to 11 / 9 to 12
     - 9 / 9
   * - mean insertion at SS (ps)
     - 356.9 (343.6 to 367.5)
     - 415.8 (397.8 to 445.7)
     - 339.0 (324.3 to 365.6)
   * - mean insertion at FF (ps)
     - 216.7
     - 244.3
     - 205.6
   * - port registers from the mean at SS (ps)
     - 9.4
     - 28.7
     - 19.8
   * - hold buffers, input port / register / scan / macro
     - 5,541 (3,906 / 953 / 637 / 45)
     - not counted
     - 4,880 (3,265 / 761 / 709 / 145)
   * - clock power, sign-off workload (mW)
     - 4.67
     - 4.96 (run 4)
     - see Sign-off

The RVT tree's figures other than clock power come from a layout with run 3's settings made beside the project, whose router left the tag-pin markers of run 3, so its parasitics hold those shorts.
1.0's insertion and spread are read by the same report on the frozen layout; its sign-off figures are 355.7 ps of mean latency, 26.9 ps of skew and 10.2 ps of port skew.

Runs
----

The picture runs/compact_placement.png shows the derivative laid out from the RTL of 97bdd23 (run record "Layouts of the request order").

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router markers
     - setup at SS (ps)
     - placed cells
   * - 1
     - first layout (5321c44 without the column shift)
     - 1,322
     - not extracted
     - not counted
   * - 2
     - hard 3 um blockage beside the tag pins
     - stopped at detailed placement
     - not reached
     - not reached
   * - 3
     - soft 3 um blockage
     - 1,309
     - not extracted
     - not counted
   * - 4
     - columns 36 nm west, no blockage (5321c44)
     - 0
     - +28.7
     - 62,902
   * - 5
     - LVT clock buffers (bb9b5a9)
     - 0
     - +26.1
     - 62,498

Sign-off's partial run on run 4 (``--only slack,electrical,corners,parasitics,placement,routing``) passed every item, with +32.0 ps of setup at SS and +2.0 ps of hold at FF on ``eng_record[379]`` into its skid register, and ``--only power,ir`` read 1.33% of static drop and 65.1 mW.

Cells by region
---------------

The review of the plan expected the hub's strips beside the tag columns to fill to about 85% (design review C1).
On run 4 the standard cells, without taps and fill, cover the following shares of the free row area:

.. list-table::
   :header-rows: 1

   * - region
     - derivative, run 4
     - 1.0, frozen
   * - hub, west of the tag columns
     - 62.5%
     - 59.3%
   * - hub, east of the tag columns
     - 63.0%
     - 38.1%
   * - north band
     - 53.3%
     - 36.2%
   * - south band
     - 61.0%
     - 33.2%

The placer spreads the hub's logic into the bands above and below it.
Global routing's only overflow on run 4 is in the south band between x = 96 and 160 um (205 gcell edges, each with free tracks on another layer), where the skid buffers of the middle ports meet the arbiter (design review C3), and detailed routing clears it.

Not run on runs 1 to 5: DRC, LVS and the project's scan and X checks; the whole sign-off run follows below.

Sign-off
--------

``make signoff SIGNOFF_PARTS=compact SIGNOFF_ARGS=--record`` from a clean checkout of bb9b5a9, beside the project so that the lock compares, rebuilt run 5's layout and gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 510 s
   PASS  ir           2 of 2 items passed, 1546 s
   PASS  mutants      2 of 2 items passed, 1568 s
   PASS  clocks       16 of 16 items passed, 7362 s
   PASS  constrained  19 of 19 items passed, 7362 s
   PASS  sdc          21 of 21 items passed, 7368 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nectarine_cwb_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command took 123 minutes, about 116 of them in the constraint audit, which started seven minutes in.

.. list-table::
   :header-rows: 1

   * - figure
     - compact, bb9b5a9
     - 1.0 frozen
   * - setup at SS, hold at FF
     - +32.2 ps, +7.9 ps
     - +44.0 ps, +5.0 ps
   * - clock latency, skew, port skew at SS
     - 339.5, 43.1, 20.4 ps
     - 355.7, 26.9, 10.2 ps
   * - power, of it the clock
     - 64.8 mW, 4.74 mW
     - 64.5 mW, 4.67 mW
   * - static IR drop
     - 1.33% (9.3 mV)
     - 1.34%
   * - placed cells, cell area, utilization
     - 62,498, 9,778 um2, 70.07%
     - 59,726, 9,479 um2, 56.46%
   * - wire length
     - 577 mm
     - not compared

The tree reaches the registers 16 ps earlier than 1.0's, but its skew and port skew are larger.
The builder's skew bound is 20 ps at its own estimate, and the extracted tree spreads the registers from 324 to 366 ps at SS; sign-off's clocks check passed on it.
We did not trace which branches are late.
Hold improved by 2.9 ps over 1.0 and setup lost 11.8 ps, with the same RTL and constraints on 18% less area and 10% more wire capacitance.

The project's checks of the derivative passed in the same ``make signoff``: the floorplan check on its placed layout (2:1 die and core, 64.83% at the floorplan, pin edges and order, macro orientation, routing layers, eight scan chains), 62,498 placed cells within 5% of 62,200, 70.07% routed utilization, 1.30% SLVT, no banned instance among 137,002, 64 bits shifted through each of the eight chains, the wire-cap check, the X check and all 11 bench runs in the four-state simulator.
The check lines are in runs/compact/checks_record.txt.

The whole run with ``--release`` from a clean checkout of efd4a1e, which holds the recorded figures, rebuilt the same DEF (sha256 3a0da13c) and ended:

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 7231 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nectarine_cwb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its project checks passed as in the run with ``--record`` (floorplan check, placed cells, SLVT, banned instances, scan chains and shift, wire cap, X check, 11 of 11 four-state bench runs); runs/compact/checks_release.txt holds the sign-off lines.
