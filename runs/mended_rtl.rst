Mended RTL
==========

Five defects of the RTL were reported from simulation at the ports, each with a legal input that broke a rule of the interface or the requirements.
Every release up to 1.2, and the spare base and halt-on-error ECO of 1.3, carry them.
We mended the causes in the RTL, wrote the directed bench (``tests/directed/cwb_directed_tb.sv``, ``make directed-bench``) with one run for each rule, and laid out every configuration again from the mended RTL.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - snoop data repeated and a later snoop's data lost when more than four snoop reads wait
     - the snoop's answer credit came back when its response was transferred, while its line read could still wait in the link's four-entry snoop read queue, which had no check for room
     - a second credit of four places in that queue, taken at the head and returned when the read leaves the queue, or at once with RspIHitI (``cwb_snoop``, ``cwb_link``)
   * - a line whose four records are in is not pushed after its count was released and another line took its way
     - the record count lived only in the tag word, which the new line's allocation overwrote
     - a 16-entry released-line table in flops, written when an allocation takes a released way with record bits and read by every allocation (``cwb_released_table`` in ``cwb_tag_pipe``)
   * - write-pull data first offered after a snoop took the line not marked bogus
     - the flag was taken from the push entry when the line read was issued
     - the link registers each snoop mark that P3 makes, and the flag is fixed when the line is loaded into the output register (``cwb_link``)
   * - less than one record a cycle at round trips within the bounds
     - a fill or line read refused twice at a data macro's two-entry write queue stopped the head for a cycle, which bursts of write pulls and fills on slice 1 caused
     - three-entry queues, line reads ahead of fills, and the hold after four refused cycles (``cwb_merge``, ``cwb_merge_queue``)
   * - readies still high at the edge at which a synchronized reset first clears the logic
     - each ready flop was computed on the edge before, so it stayed high for the edge that cleared the logic behind it
     - each ready is its flop masked by the synchronized reset (``cwb_ingress``, ``cwb_link``, ``cwb_snoop``, ``cwb_ring``)

A first mend of the readies cleared them from the synchronizer output and reset the logic one stage later.
The directed run showed that it changed nothing at the ports, since a transfer taken at edge 3 was still lost, one edge later, and it delayed the first ring packet after a reset to edge 5.
The mask keeps the reset's latency and closes every ready at edge 3.
The trial speed-grade layout with the mask met setup at +17.1 ps on the flow's extraction.

Directed bench
--------------

``scripts/directed_bench.sh`` builds the bench at 24 and 40 tracker entries and runs 27 cases; sign-off runs nine of them at 24 entries as an extra bench in every configuration.

.. list-table::
   :header-rows: 1

   * - run
     - RTL before the mends
     - mended RTL
   * - ``snoop_reads``
     - fails: snoop 98 sent twice, snoop 71 never gets its data
     - passes
   * - ``released_count`` (eviction, snoop, a freed way, flush)
     - fails in all four: line with its four records in not pushed after its next GO
     - passes
   * - ``late_bogus``
     - fails: data first offered after the snoop without ``link_wdata_bogus``
     - passes
   * - ``rate`` at 24 entries, nine phases from 88/80 to 42/34
     - six fail, 0.9695 to 0.9948 records a cycle (86/78: 0.9750)
     - all 1.000
   * - ``rate`` at 40 entries, 152/144, 148/140, 128/120
     - 0.9625, 0.9832, 0.9912
     - 0.9712 (listed miss), 1.000, 1.000
   * - ``rate``, two phases at 24 and five at 40 entries that the round-trip sweep found
     - not run
     - all below 1.000 (listed misses)
   * - ``reset_ready``
     - fails: every ready high at edge 3 in 24 of 24 core resets and 16 of 24 ring resets
     - passes

The rate is not mended at every round trip within the bounds.
A sweep of 306 phases inside the bounds (``make rate-sweep``, below) found 17 below one record a cycle: four at 24 entries, all at the RdOwn bound of 88 with DirtyEvict round trips of 72 to 78 (0.9323 to 0.9327), and 13 at 40 entries, at RdOwn round trips of 152, 151, 149 and 144 (0.9680 to 0.9840).
The nine phases of the first bench at 24 entries, and two of three at 40, happen to lie outside them.
Eight of the 17 are now runs of the directed bench, listed in ``tests/directed/pending``, and stay open.

The record hold no longer acts in these runs; ownership entries run out instead.
Traces of 88/78 (24 entries) and of 152/144 and 152/136 (40 entries) show the same chain:

- At the RdOwn bound an ownership entry is held at least 4N - 3 cycles (4N - 1 at 24 entries): one cycle to the request register, the round trip and two link registers, and two to four cycles from the GO to the landing of its tag write.
- The GO writes and the invalidating writes of finished pushes each go through one pointer and wait for a way that P3 leaves alone; in a lap's burst of eight, GO writes took up to 9 cycles and invalidating writes up to 12 at 24 entries. A GO that starts a push also waits for a free push entry, and at 40 entries DirtyEvicts wait up to 8 cycles behind the lap's RdOwns on the one request channel, which keeps push entries longer.
- Entries are then held past 4N, a record meets no free ownership entry at P3 and replays, the records behind it replay one at a time through P0 to P3, and the head stays shut for up to 16 cycles.

Changing the request channel's order does not help: DirtyEvicts first gave 0.9257 at 88/80 (24 entries) and 0.9560 at 152/144, and alternating gave 0.9320 and 0.9560 (scratch runs, not kept).
A mend needs the response tag writes to land sooner or a replay to cost less, in the tag pipeline and the tracker, and has not been made.

Record rate over the round-trip grid
------------------------------------

Made by ``make directed-bench`` and then ``make rate-sweep`` at commit 1a3ad38, on the mended RTL of 829221d, when the sweep's RdOwn rows ran from 4N - 8 to 4N - 24 and it printed every row.
DirtyEvict round trips were swept in steps of 2 only; each phase is one run of 4,000 cycles after the warm-up, with seed 4 and the queues 4 KiB apart at 24 entries and 32 KiB apart at 40.

::

  N 24: RdOwn round trip, then DirtyEvict round trip = records a cycle over 4000 cycles
    88: 80=1.0000 78=0.9327 76=0.9323 74=0.9327 72=0.9327 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    87: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    86: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    85: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    84: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    83: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    82: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    81: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    80: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    79: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    78: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    77: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    76: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    75: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    74: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    73: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    72: 80=1.0000 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
  N 40: RdOwn round trip, then DirtyEvict round trip = records a cycle over 4000 cycles
    152: 144=0.9712 142=0.9680 140=0.9683 138=0.9680 136=0.9715 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    151: 144=0.9680 142=0.9680 140=0.9680 138=0.9680 136=0.9680 134=0.9680 132=1.0000 130=1.0000 128=1.0000
    150: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    149: 144=0.9720 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    148: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    147: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    146: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    145: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    144: 144=0.9840 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    143: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    142: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    141: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    140: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    139: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    138: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    137: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    136: 144=1.0000 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
  phases run: 306
  phases below one record a cycle: N24:88/78=0.9327 N24:88/76=0.9323 N24:88/74=0.9327 N24:88/72=0.9327 N40:152/144=0.9712 N40:152/142=0.9680 N40:152/140=0.9683 N40:152/138=0.9680 N40:152/136=0.9715 N40:151/144=0.9680 N40:151/142=0.9680 N40:151/140=0.9680 N40:151/138=0.9680 N40:151/136=0.9680 N40:151/134=0.9680 N40:149/144=0.9720 N40:144/144=0.9840

The locked bench's ``ways`` run, which the reference model's change made fail, passes with the table, and 300 seeds of the random sweep passed twice.
The mutants check passed (all 93.3%, control 70.0% by the design's own bench); survivors 9, 91, 98, 103 and 105 are new and are being answered with directed cases, and 96 and 106 are the reset mutants that the proofs cover.

Layouts
-------

Every configuration was laid out again from the mended RTL at commit 829221d, with the settings unchanged and at 8 threads, the count that ``make signoff`` uses.
An earlier version of this record said that some layouts ran on 4 or 5 threads; the variable given then (``NPROC``) was not read by the layout steps, and the input stamps that the builds saved match 8 threads for the frozen design, the compact derivative, the speed grade and the spare base.
``make signoff SIGNOFF_PARTS=frozen`` on a clean clone of 0acb06b rebuilt the frozen layout with the same DEF (sha256 0b96ad38).
``NPROC`` now sets the layout's thread count.
Their DEFs have sha256 0b96ad38 (frozen), b06f4fb2 (ECO), 43f1a7a5 (compact), 1151346a (1ghz), 14199f02 (1ghz_spare) and 9d7b78d8 (1ghz_meco).
Setup and hold below are the flow's extraction; placed cells are the project's count without taps.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS, ps
     - hold at FF, ps
     - placed cells
     - routed utilization
     - before the mends
   * - frozen
     - +46.9
     - +8.4
     - 66,069
     - 59.33%
     - 59,726 cells
   * - kit-update ECO
     - -0.3 (the ECO script read +0.31)
     - +7.3
     -
     -
     - 62,838 cells
   * - compact
     - +34.4
     - +2.3
     - 70,797
     - 73.55%
     - 62,498 cells
   * - 1ghz
     - +17.9
     - +8.0
     - 72,530
     - 73.80%
     - 64,120 cells
   * - 1ghz_spare
     - +14.0
     - +10.1
     - 74,109
     - 74.64%
     - 63,600 cells
   * - 1ghz_meco
     - +14.0
     - +10.1
     - 74,109
     - 74.64%
     - 63,600 cells

The floorplan check's utilization item fails in every configuration: 55.30% of the frozen core against 53%, 68.31% of the compact core and 68.55% in the speed grade against 65%, each within one point.
The outline stays fixed, and the miss is listed in ``signoff/pending`` with the placed-cell miss.

Sign-off runs on the mended layouts
-----------------------------------

One whole sign-off run was made on these layouts, of the frozen design: ``make signoff SIGNOFF_PARTS=frozen SIGNOFF_ARGS=--record`` on a clean clone of 0acb06b rebuilt the layout with DEF 0b96ad38 and ended with SIGNOFF PASS (28 checks passed, the constraint audit included, 2 h 25 min).
Its excerpt is in ``runs/signoff_mended/checks_record_0acb06b.txt``; the project's own checks of that run were stopped before they ended, and the RTL has changed since (run record "Push entries released at the write data"), so the run stands for the RTL of 829221d only.
The constraint audit alone takes over two hours a configuration, so no other whole run was made.
Partial runs in the workspace gave these results (``signoff run ... --only`` with every check but the audit, or with ``slack,electrical``):

.. list-table::
   :header-rows: 1

   * - configuration
     - checks
     - setup at SS
     - hold at FF
     - other figures
   * - frozen
     - 17 passed; goals failed for want of the bench figures in a partial run, gatesim on a pending row that no longer failed (removed)
     - +44.2 ps
     - +8.6 ps
     - 65.0 mW (clock 4.95 mW), IR 1.34%, DRC 0, LVS pass
   * - kit-update ECO
     - 18 passed, frozen 5 of 5 included; stopped before drc, power, ir, routing, gatesim and mutants
     - +3.6 ps
     - +7.1 ps
     - LVS pass
   * - compact
     - slack, electrical
     - +30.7 ps
     - +3.9 ps
     -
   * - 1ghz
     - slack, electrical
     - +18.4 ps
     - +7.6 ps
     -
   * - 1ghz_spare
     - 17 passed; stopped before drc, power, ir, routing, gatesim and mutants; slack, electrical in a run of their own
     - +19.4 ps
     - +4.6 ps
     - LVS pass
   * - 1ghz_meco
     - 10 passed (lock to crossings); slack, electrical in a run of their own
     - +19.6 ps
     - +4.6 ps
     -

The three runs that stopped early were ended by a restart of the workspace's shell while they ran side by side and the machine was short of memory (three runs held about 45 GB); none of their checks had failed.

::

   PASS  slack        36 of 36 items passed, 539 s
   PASS  lvs          7 of 7 items passed, 633 s
   PASS  ir           2 of 2 items passed, 1333 s
   PASS  drc          3 of 3 items passed, 1532 s
   figures: ... power_mw=65.016 period_ns=1.111 setup_slack_ns=0.044211 hold_slack_ns=0.008623

The kit-update ECO's repair stops once setup is met on its own extraction (+0.31 ps there, +3.6 ps at sign-off), against +19.8 ps in release 1.0.
The compact derivative's hold at FF is +3.9 ps, against +7.9 ps in release 1.1.
Neither is a miss, but both leave little margin for the next change.

Global routing overflows more than before the mends: 67 gcell edges in the frozen layout, 250 in the compact derivative, 550 in the speed grade and 421 in the spare base (178, 21 and 22 before in the derivatives), at routed utilizations of 73.6 to 74.6%.
Detailed routing cleared every one (0 router markers in each layout).
We did not trace where the new edges lie; the placement pictures show the merge units' cells thicker in the slice channels, where the write queues grew.

The spare check passed on the routed spare base (``make 1ghz_spare-spare-check SPARE_CHECK_DB=6_final.odb``): the largest distance from the core to a spare of each kind is 58.3 to 59.6 um against 62 um.
The halt-on-error ECO on it used 23 spares (22 before the mends).

A second partial run on the ECO and on the spare base made the checks that the first had not reached (bench, gatesim, routing, power, ir, drc, goals): all passed but goals, which failed only because a run without the size check measures no die area.
The ECO has 65.4 mW (clock 5.00 mW), IR 1.34% and DRC 0; the spare base 72.1 mW (clock 6.17 mW), IR 1.50% and DRC 0.
