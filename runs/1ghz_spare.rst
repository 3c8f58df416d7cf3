Spare cells and a metal-only change
===================================

Release 1.3 lays the speed grade out again with spare cells (configuration ``1ghz_spare``, specification, section Spare cells) and then adds CTRL bit 2, halt on error, on that layout in metal alone (configuration ``1ghz_meco``, section Halt on error).
Every layout below started from the speed grade's netlist (the same bytes as ``build/1ghz/synth``), took about seven minutes to GDS on 8 threads, and repeats exactly at that thread count.
Slack comes from the flow's final report at SS unless sign-off is named, clock figures from ``make 1ghz_spare-clock-report`` (register arrivals on the flow's extraction), and spare figures from ``make 1ghz_spare-spare-check``.

Spare base, run 1
-----------------

The first insertion spread 30 clusters over the core by farthest-point choice and put 10 at the control units' registers, keeping 3 um from the macros and out of macro gaps under 20 um.
It reached GDS with +18.7 ps of setup, but two faults showed:

- The spare check found all 40 spare flops as DFFHQNx1_ASAP7_75t_R, not the LVT flop of the plan. The flops had no dont_touch, so that the tree builder could move their clock pins, and the repair after the tree swapped them.
- 11 of the 30 spread clusters stood inside the engine ports' skid regions, which are exclusive, so detailed placement pushed their cells 12 um north into one row and two tie cells into the 0.19 um gaps between regions, 9 to 11 um from their gates. Four clusters stood at the mouths of the channels beside the tag macros, whose pins face those channels.

The tree came out with 28.9 ps of register spread at SS and 27.3 ps at FF, against 24.2 ps in the speed grade.
The extremes were not spares: the earliest registers were in the east slice's write queue and the latest in engine port 5's skid buffer, and the 40 spare flops arrived in between.

Spare base, runs 2 and 3
------------------------

Run 2 blocks the placement regions with the same 3 um keep-out and the mouths of narrow macro gaps for 10 um beyond the macros' ends, and sets dont_touch on the spare flops once the tree is built (``flow/1ghz_spare/spare_flops.tcl``).
Every flop then stayed LVT, no cluster entered a region, and the tree spread fell to 16.1 ps at SS and 15.0 ps at FF, with setup at +20.9 ps.
The spread moves by several picoseconds with any change of the sinks, as runs 1 and 2 show, and this run meets the 20 ps of the specification's section Clock tree.

Sign-off's netlist reader refused run 2, because each tie cell and its net had the same name (``spare_s00_tie``).
Run 3 names the nets ``spare_<cluster>_low`` and is otherwise run 2 (DEF sha256 5ba7c21d, same figures).
It is the base of release 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - 1ghz (1.2)
     - 1ghz_spare run 3
   * - setup at SS, flow report
     - +22.1 ps (sign-off)
     - +20.9 ps
   * - ``clk`` mean insertion at SS, spread, port spread
     - 341.8, 24.2, 12.8 ps
     - 324.2, 16.1, 7.8 ps
   * - placed cells (plan)
     - 64,120 (63,450)
     - 63,600 (64,090)
   * - SLVT share
     - 6.84%
     - 6.98%
   * - utilization, routed
     - 70.37%
     - 70.31%
   * - spares, tie cells, share of cells
     -
     - 600, 40, 1.01%
   * - largest distance to a spare of each kind
     -
     - 58.4 to 59.9 um, mid-height in the slice channels

The placed-cell count is 520 below the speed grade's, although it holds 640 more cells, because the repairs after the tree and after global routing added fewer buffers to this tree.
Sign-off's ``--only structure,equiv,rtl,placement,slack,electrical,routing,crossings,lvs`` and ``--early`` on the placed DEF passed on run 3.

Clock-wire price
----------------

``flow/scripts/cts_prepare.tcl`` gives the tree builder ``set_wire_rc -clock -layer M5`` (19.3 ohm/um and 0.180 fF/um with the kit update's table).
``make 1ghz-clock-wire-rc`` measured the routed tree of release 1.2 level by level, from the DEF's wires and the flow's SPEF:

.. code-block:: text

   group     nets  leaf length um    M5    M6    M7   ohm/um   fF/um   R/pr   C/pr
   level 0      1     0      41.2   0.0  75.2  19.4    15.27  0.1290  0.791  0.716
   level 1      1     0     135.2   0.0  65.1  34.0    13.82  0.1318  0.716  0.731
   level 2      1     0     325.8   1.5  64.8  32.8    15.08  0.1361  0.781  0.755
   level 3      9     0     863.6   1.4  54.7  43.2    16.63  0.1401  0.862  0.778
   level 4     36     4    1642.7  10.9  40.2  45.3    24.46  0.1482  1.267  0.823
   level 7    869   184   11223.1  12.3  39.0  19.3    37.23  0.1700  1.929  0.943
   level 8   1054  1054   21367.2  10.2   5.1   2.6    57.16  0.1819  2.961  1.010
   upper     1211     0   15027.0  13.1  49.0  26.8    29.14  0.1607  1.510  0.892

The trunk (levels 0 to 3) runs on M6 and M7 with doubled spacing, at 0.72 to 0.86 of the price in R and 0.72 to 0.78 in C.
Timed on the routed tree, the M5 price puts every register 41.7 to 54.5 ps later than the extracted wires do (mean 45.9 ps), almost all of it in levels 1 to 3.
The leaf nets have three times the price's resistance per micron, from the via stacks at every pin, but their stage moves by under 1 ps either way.
A price of 15.9 ohm/um and 0.138 fF/um, the trunk's measured values, brings the error above the leaf to +3.6 ps (-1.9 to +6.5 ps) on the same tree.

We laid run 2 out again with that price set after ``cts_prepare.tcl`` (``set_wire_rc -clock -resistance 1.59E-02 -capacitance 1.38E-01``).
The DEF came out the same, byte for byte (sha256 bd667810), with the flow's log confirming the new price: the tree builder of this flow does not read ``set_wire_rc -clock`` (tools/README.rst), so the price steers nothing in the tree; the comment in ``cts_prepare.tcl`` that said it did was corrected.
The spread therefore follows the builder's own model, and the base meets 20 ps without a price change; the project's clock report holds ``1ghz_spare`` and ``1ghz_meco`` to 20 ps.
The speed grade keeps its 25 ps bound, since its layout and its 24.2 ps stay as released.

Metal-only change
-----------------

``make meco`` on run 3 (the patch synthesis of the patched RTL onto the spare masters alone took two minutes, the patch 32 s, the routing and the flow's finish about three minutes):

- The changed registers are ``u_regs.enable``, ``u_regs.reg_rdata[2]`` and the new ``u_regs.halt_on_error``, and no other register's next state differs on 8,192 random patterns; a fresh seed with 32,768 patterns compared all 15,789 registers of the edited base with the patch and found none different.
- The cones take 21 gates and one flop: 6 gates for the enable, 3 for the halt bit (one shared), 15 for the read data (two shared), cut at 22 nets of the base that carry the same function, among them the select of the old enable's next-state gate (``write_ctrl``).
- The spares used are 9 in ``regs0``, 7 in ``s27``, 5 in ``s28`` (with the flop) and 1 in ``s04``, all in the south-west band around the register unit.
- 50 nets were routed again: 22 new, 22 existing nets that gained pins, 4 tie nets and the 2 old next-state nets that lost theirs. The router reported no marker.

.. code-block:: text

   ROUTE LAYER DIFF (make meco-layer-report)
   NETS        M1      60 nets changed
   NETS        M2      75 nets changed
   NETS        M3      77 nets changed
   NETS        M4      52 nets changed
   NETS        M5       8 nets changed: _007409_, _014535_, _014577_, _014598_, _014694_, _015758_ and 2 more
   NETS        M6       4 nets changed: _014535_, _014577_, _043891_, _043963_
   layers changed: M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5

New wires stay on M2 to M4, but M5 and M6 change where eight of the nets that gained pins had wire before: the router takes up the whole of a net whose pins change.
Keeping those nets' wires and letting the router add the branches (a trial run) changed the same layers, since the router routed the nets again all the same.
Two neighbouring nets (``_007409_``, ``_043963_``) moved on M5 and M6 as well.
M7, M8, M9 and the vias V6 to V9 keep every wire, and the configuration's frozen check holds them.
Sign-off's frozen check, run once from a scratch copy of the configuration with every layer listed, saw the same (runs/1ghz_meco/frozen_layers.txt): 54, 75, 77, 52, 8 and 4 nets changed on M1 to M6, and none on M7 to M9 or V6 to V9, with 0 cells added, removed, resized or moved.
It counts 78 nets rerouted, the 50 whose pins changed and 28 neighbours that the router moved, on M1 to M4 and for one each on M5 and M6.

New paths (``make meco-path-report``, flow extraction; the worst path into each changed register):

.. list-table::
   :header-rows: 1

   * - register
     - setup at SS, base
     - setup at SS, ECO
     - hold at FF, base
     - hold at FF, ECO
   * - ``u_regs.enable``
     - +571.5 ps
     - +389.0 ps
     - +32.9 ps
     - +45.9 ps
   * - ``u_regs.reg_rdata[2]``
     - +377.9 ps
     - +374.0 ps
     - +30.0 ps
     - +55.8 ps
   * - ``u_regs.halt_on_error`` (``spare_s28_dff0``)
     -
     - +323.7 ps
     -
     - +68.8 ps
   * - the whole design
     - +24.7 ps
     - +24.7 ps
     - +8.7 ps
     - +8.7 ps

The worst setup paths into the changed registers start at the ring node's held address (``u_ring.reg_addr``), a qualified crossing bounded to one ``clk`` period.
The design's worst paths are those of the base, unchanged by the ECO.
Sign-off's ``--only frozen,equiv,structure,placement`` passed on the ECO (frozen 11 of 11).

Sign-off runs
-------------

``make signoff SIGNOFF_PARTS=1ghz_spare SIGNOFF_ARGS=--record`` from a clean checkout of d68d7ac rebuilt run 3's layout (DEF 5ba7c21d) and gave SIGNOFF PASS with 28 checks, setup +22.5 ps at SS, hold +8.4 ps at FF, 70.8 mW and 1.50% of drop (runs/1ghz_spare/checks_record.txt).
Its constraint audit took 167 minutes with another audit beside it.
A first attempt of this run was ended by the machine's memory limit during its bench checks, while partial runs of the ECO and the views ran beside it, and was started again with less beside it.

The ECO has no whole run yet: two partial runs with ``--record`` between them ran every check and passed (runs/1ghz_meco/checks_record.txt), with setup +22.5 ps, hold +8.4 ps, 70.8 mW and 1.50%, the same as the base within 0.1 ps.
Neither configuration has had its ``--release`` run.
