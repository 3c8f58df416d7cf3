Speed grade
===========

The speed grade lays the compact derivative out again with ``clk`` at 1.0 ns (specification, section Speed grade).
Every layout below started from the same netlist, synthesized against the 1.0 ns constraints (46,228 cells, within 0.1% of the derivative's area), took four to seven minutes to GDS on 8 threads, and repeats exactly at that thread count.
Slack comes from the flow's final report on its own extraction at SS unless sign-off is named, overflow from the last global route after repair, clock figures from ``make 1ghz-clock-report`` (register arrivals midway between early and late, on the flow's extraction), and cells from the project's placed-cell check.

Where release 1.1 spends the period
-----------------------------------

``scripts/period_budget.tcl`` timed release 1.1's routed database (bb9b5a9) with the 1.0 ns constraints.
It missed by 54.1 ps, TNS 3.47 ns, on nine register-to-register groups and one link port group (the table is in the specification).
The worst path, ``u_tag_pipe.p2_set[0]`` to ``u_tag_pipe.p3_word[1][40]``, is the tag compare and word select, 19 gates of which 14 are RVT:

.. code-block:: text

   group                                  count  slack  external  logic  wire  derate  skew  setup  uncert
   u_tag_pipe.p3_word[*][*]                 185  -54.1       0.0  942.9  20.5    45.9  32.8   24.9    33.0
   u_tracker.u_pulls.entry[*][*]            148  -39.4       0.0  913.4  36.5    45.2  32.9   23.7    33.0
   u_ingress.rec_data[*]                    130  -39.2       0.0  893.1  53.5    45.1  31.8   27.7    33.0
   u_tracker.u_push_requests.entry[*][*]    147  -24.1     500.0  419.9   3.6    20.2  50.5   17.1    33.0

No group needed more than 6% of its path, so the first layout only set the period.

Run 1: the derivative's settings at 1.0 ns
------------------------------------------

Repair at 1.0 ns put LVT and some SLVT back on those paths and met every register-to-register group.
Sign-off's ``--only slack,electrical`` on run 1 read +0.5 ps of setup at SS and +7.4 ps of hold at FF, with every electrical item passing.
The worst paths were now the snoop inputs, which have 317 ps inside the block:

.. code-block:: text

   u_snoop.pin_line[*][*]   from snp_req_valid   slack -1.4   external 650.0   logic 228.8   wire 4.8   skew 57.6   setup 27.2

That path runs from the port buffer through 79 ps of fan-out logic and then two HB1xp67 hold buffers (88 ps at SS) into the register.
Its skew column is the mean arrival against the register's, 399 ps of insertion with the late derate on one side and the early on the other.
Run 1 also had 36 gcell edges over capacity, all horizontal under engine ports 3 and 4, 63,524 cells, 6.12% SLVT, and a tree of 8 to 10 levels with 399.0 ps of mean insertion, 32.7 ps of spread and 17.0 ps of port spread.
A 10 ps setup margin at the tree's repair (run 2, whose skid regions were empty through a name fault) changed none of these figures.

Tag pins
--------

On a copy of release 1.1's globally routed database, the tag columns were moved and only the detailed router was run (4 threads).
Where an M5 track crosses a tag pin 2 to 10 nm inside its outer edge, the router drops a via onto the pin, and the via's M4 pad reaches within 24 nm of the supply pins 48 nm inside the edge, which the tag macro's M4 obstruction leaves open.
The access-point report alone shows the via only for tracks 0 to 4 nm inside; the router goes further.

.. code-block:: text

   move (nm)      west edge mod 144, M5 track inside   east edge mod 144, M5 track inside   markers
   0 (1.1)        118, 38                               80, 20                               0
   +36 (centred)  10, 2                                 116, 8                               1,317
   +72            46, 14                                8, 44                                0
   -36            82, 26                                44, 32                               0
   +28            2, 10                                 108, 0                               609, all west
   +48            22, 38 (cross track 23 inside)        128, 20                              769
   grid           118, 38                               44, 32                               0

The speed grade's macro script keeps the M4 cross track 1 nm outside each edge and picks the phase with the widest M5 clearance, which moves the west column 36 nm west and the east column 72 nm east of the shared script's places.
Every speed-grade layout routed with 0 markers at the macro pins.

South band
----------

The table gives the last global route of each placement trial, with the tag grid and the setup margin in all of them.

.. list-table::
   :header-rows: 1

   * - run
     - skid registers
     - macro row
     - edges over capacity
     - where
   * - 1
     - free
     - centred
     - 36
     - under ports 3 and 4, at the edge
   * - 3
     - inclusive regions, 14 um
     - centred
     - 84
     - the placer put every member just above its region (y = 15 to 42 um); the tag columns
   * - 4
     - exclusive regions, 8 um, port buffers joined
     - centred
     - 72
     - inside the regions of ports 3 and 4
   * - 5
     - exclusive regions, 14 um
     - centred
     - 69
     - hub, x = 120 to 140 um, y = 10 to 50 um
   * - 6
     - free
     - 4.32 um north
     - 140
     - under ports 2 to 5, at the edge
   * - 7
     - exclusive regions, 14 um
     - 4.32 um north
     - 21
     - scattered, none at the edge

Without regions the placer pulls the middle ports' registers toward the arbiter, whatever the band's height.
With regions alone, every port's wires to the arbiter cross the middle ports' regions in a 21 um band.
Run 7 keeps both, and its worst flow slack rose from +0.25 ps (run 1) to +23.2 ps, since the skid registers no longer sit among the arbiter's logic.
An exclusive region keeps other cells out, so the port buffers join it after global placement (``flow/1ghz/skid_buffers.tcl``); hold buffers and gate copies stand above it.

Clock tree
----------

``make compact-clock-sink-trace`` on release 1.1 showed the 300 latest registers all gated flops at level 9, 270 of them in the west slice's channel and 278 under one net, ``clknet_4_0__f_clk``.
After the builder had balanced the tree, the macro clock script hung four macro clock buffers on that net, at their macros' clock pins, so it carried 240 um of wire to eight loads.
Its far load saw an 86.6 ps edge against 33 to 54 ps elsewhere, and the stage through level 6 took 64.6 ps on the late chains against 34.2 ps on the early ones.
With the 12 macro buffers taken off, the same estimate fell from 55.6 to 19.9 ps of skew.
The router's layers were not the cause (the late chains' upper nets 96% on M5 to M7, the early ones' 95%), and the builder's own estimate correlated only 0.14 with the extracted arrivals, against 0.88 for an estimate on the routed placement.

Run 7 drives each macro clock buffer from a BUFx8 tap beside the chosen tree net's driver.
Its spread fell to 24.2 ps, with the latest registers plain flops at the hub's south end (+10.9 ps from the mean) and the earliest gated flops of the slices (-6.9 ps); the upper levels come out 11 to 21 ps faster than estimated, and 7 ps apart between those two groups at level 4.
Two more trials left it there: the builder's bound at 10 ps gave the identical layout, and the router's tree repair on the routed design (``tools/clock_even.tcl``) measured 88 ps by its own count, which includes the macros' deliberate lead, and undid its round.

A trunk built by script (``tools/clock_trunk.tcl``, 15 BUFx16f taps in the hub and the bands behind a root and a hub BUFx24, every gate copy and group of plain flops driving BUFx6f leaves, the builder only below the taps) was tried on a placement of the speed grade with regions but without the row shift:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - run 1
     - stock tree, same placement
     - trunk
     - run 7
   * - levels to the registers
     - 9
     - 8 to 10
     - 7 to 10
     - 5 to 7
     - 7 to 8
   * - insertion at SS, min / mean / max (ps)
     - 324.3 / 339.0 / 365.6
     - 385.8 / 399.0 / 418.6
     - 334.5 / 353.5 / 421.1
     - 313.7 / 337.7 / 366.7
     - 330.6 / 341.8 / 354.8
   * - spread at SS (ps)
     - 41.3
     - 32.8
     - 86.6
     - 53.0
     - 24.2
   * - port spread at SS (ps)
     - 19.8
     - 17.0
     - 62.4
     - 20.9
     - 12.8
   * - clock buffers
     - 1,706
     - 2,006
     - 1,678
     - 2,085
     - see Sign-off
   * - hold buffers
     -
     - 6,002
     - 6,903
     - 5,927
     - 6,026

The trunk removed the fanout-1 padding and three levels, but its taps could not be balanced on the builder's in-session estimate (taps 328 to 344 ps extracted against 354 to 378 ps estimated), and the builder left 27 to 42 ps of skew under them.
Splitting the taps to 48 registers made it worse (67.7 ps).
The speed grade keeps the builder's tree with the macro taps, and the specification holds all registers to 25 ps and the port registers to 20 ps of the mean; ``make clock-skew-fault`` shows the check failing on release 1.1's tree (41.4 ps).
The clock power of these trials is not compared, since it came from the router's estimate and not from sign-off's workload.

Hold buffers by class on run 7 are 4,624 on input-port paths, 572 between registers, 712 on scan paths and 118 at macro inputs (6,026), against 3,265, 761, 709 and 145 (4,880) in release 1.1.
The input-port class grew by 1,359. Run 1, without regions or macro taps, already had 6,002 hold buffers in all, so the growth came with the shorter period rather than with the floorplan changes.

``make 1ghz-port-hold-report`` splits that class by port group and times each input-port path at FF on the flow's extraction, with that corner alone loaded.
Distance is from the port's pin to the first cell past its buffers.

.. list-table::
   :header-rows: 1

   * - group, paths
     - hold buffers, 1.1 / speed grade
     - mean hold slack at FF (ps)
     - mean required time (ps)
     - distance to the first logic (um)
   * - engine, 1,416
     - 2,387 / 3,476
     - +24.8 / +33.8
     - 236.6 / 235.4
     - 17.5 / 14.0
   * - link, 532
     - 844 / 1,074
     - +22.6 / +33.1
     - 231.0 / 232.8
     - 11.4 / 19.2
   * - snoop, 51
     - 32 / 71
     - +23.4 / +33.9
     - 228.6 / 232.0
     - 21.9 / 29.8

The engine inputs took 1,089 of the 1,359 buffers.
Their requirement is unchanged (capture clock, uncertainty and hold time against the reference register), and the link and snoop paths are longer than in 1.1 but got more buffers too, so neither the requirement nor the wire explains the growth.
What grew is the surplus: every group ends with about 10 ps more hold slack than in 1.1.
The flow's logs place the extra buffers at the repair after global routing, which found 1,714 endpoints under its 10 ps hold margin (worst -6.5 ps) against 254 in 1.1 (worst +1.8 ps), and added 3,333 hold buffers against 2,240.
The repair after the tree added about as many in both layouts (2,693 and 2,640).
So at global routing the speed grade's estimate put the port registers about 8 to 10 ps later against the mean arrival than its extraction does, the same kind of gap as the tree's upper levels above.
Taking the surplus out would need hold repair against the extraction, for example a scripted stage that removes hold buffers where the extracted slack allows; that was not tried, and sign-off's hold at FF is +7.7 ps.
The same report on release 1.0's frozen layout gives 2,544 / 1,284 / 77 buffers with +30.1 / +36.3 / +31.1 ps of mean slack; 1.0's frozen count of 3,906 input-port buffers replaces the 2,395 that an earlier record of the derivative took from a clock tree trial.

Run 7 at sign-off
-----------------

Run 7 is the speed grade's layout (DEF sha256 ea62a088 at 4341b62; the same layout as the trial with the tap's net still named like its instance, eec57c7f, whose routed netlist the scan simulation could not compile).
Sign-off's ``--only slack,electrical`` on it read +22.1 ps of setup at SS and +7.7 ps of hold at FF.
The worst groups are all port paths, with 19.7 to 41.0 ps:

.. code-block:: text

   group                                 count  slack  external  logic  wire  skew  setup
   u_snoop.pin_line[*][*]   snp_req_line   164   19.7     650.0  218.2   0.9  50.8   27.4
   u_snoop.answer_count[*]  snp_rsp_ready    2   24.1     650.0  213.0   1.5  48.9   29.4
   u_tracker.u_push_requests.entry[*][*]  151   40.7     500.0  343.4   6.0  53.8   23.1

Run 7 has 64,120 placed cells (plan 63,450, within 5%), 6.84% SLVT, 64.86% utilization at the floorplan and 70.37% routed, and passes the floorplan, scan, banned-instance and skew checks.

Sign-off
--------

``make signoff SIGNOFF_PARTS=1ghz SIGNOFF_ARGS=--record`` from a clean checkout of 4341b62 rebuilt run 7's layout (DEF sha256 ea62a088) and ran the whole sign-off (constraint audit 161 minutes).
It passed 26 checks and failed two:

.. code-block:: text

   FAIL  power  fail period/clk: the workload test=workload,seed=1 runs clk at 1.111 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload
   ERROR ir     (takes the power check's activity)

The bench takes its clock period as ``+period_ns``, so the configuration now names the workload as ``+test=workload +seed=1 +period_ns=1.0`` (b55f33a); its first form, a run name with a plusarg, was refused.
``--only power,ir --record`` from a clean checkout of b55f33a on the same layout then passed both: 71.0 mW (5.69 mW of clock) and 1.50% of static drop (10.5 mV).
The project's checks passed on that layout in ``make signoff`` at b55f33a, whose sign-off command had stopped at once because an interrupted run still held its folder.
The check lines are in runs/1ghz/checks_record.txt, and the record in runs/signoff.csv comes from these two runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - speed grade
   * - setup at SS, hold at FF
     - +32.2 ps (1.111 ns), +7.9 ps
     - +22.1 ps (1.0 ns), +7.7 ps
   * - clock latency, skew, port skew, slew (sign-off clocks)
     - 339.5, 43.1, 20.4 ps
     - 341.9, 22.9, 12.2 ps, 26.6 ps
   * - power, clock power
     - 64.8, 4.74 mW
     - 71.0, 5.69 mW
   * - static IR drop
     - 1.33%
     - 1.50%
   * - wire length
     - 577,338 um
     - 610,452 um

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_PARTS=1ghz SIGNOFF_ARGS=--release`` from a clean checkout of 77c92d7 rebuilt the same layout (DEF sha256 ea62a088) in about eight minutes and gave SIGNOFF PASS with 29 checks, record 23 of 23, in 155 minutes; the constraint audit ended 135 minutes after the other checks:

.. code-block:: text

   PASS  power        4 of 4 items passed, 906 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  exceptions   3 of 3 items passed, 9333 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nectarine_cwb_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the record's (setup +22.1 ps at SS, hold +7.7 ps at FF, 71.0 mW, 68,710 timed endpoints, 18 exceptions).
The project's checks passed in the same run, the register spread at 24.2 ps (SS) and 21.5 ps (FF) and the port registers within 12.8 and 11.3 ps of the mean; the lines are in runs/1ghz/checks_release.txt.
This run is release 1.2.
