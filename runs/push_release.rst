Push entries released at the write data
=======================================

The round-trip sweep of the mended RTL (run record "Mended RTL", section Record rate over the round-trip grid) left 17 of 306 phases inside the bounds below one record a cycle, all at or one to eight cycles inside the RdOwn bound.
We traced the ownership and push entries of the directed bench's ``rate`` run at 24 entries (88/78) and 40 entries (152/144 and 152/141), changed the tracker and the tag pipeline, and ran the sweep again with every DirtyEvict round trip, odd ones included.

Cause
-----

At the RdOwn bound the GOs of one lap come back while the next lap but two allocates, so every lap's eight DirtyEvicts meet eight RdOwns on the one request channel.
RdOwn goes first, and six of the eight DirtyEvicts wait eight cycles (allocation to transfer 10 cycles, against 2).
A push entry was then held until the invalidating write of its tag word landed, and that write went through one pointer that lost to P3 and to a GO write of the same way.
In a lap the GO writes and the invalidating writes walk the ways in the same order, so the two collided again and again, and 2 to 12 cycles passed from the data transfer to the entry's release.
Push entries were held past 4N (up to 105 cycles at 24 entries, 167 at 40), a GO write that starts a push found no free push entry and waited, its ownership entry was held past 4N in turn, and a record that needed one replayed and shut the head for up to 16 cycles.

Traced over cycles 1,500 to 5,500 of the run, before the change:

::

   24/88/78  push: allocation to DirtyEvict 2 (508), 7 (32), 8 (64), 10 (282) cycles
             push: data to release 2 to 12 cycles; held at most 105
             own:  GO to release 4 (746), 6 (32), 8 (94), 9 (16) cycles; held at most 100
   40/152/144 push: allocation to DirtyEvict 2 (546), 6 to 9 (73), 10 (349) cycles
             push: data to release 2 to 7 cycles; held at most 167
             own:  GO to release 2 to 7 cycles

Mend
----

A push now writes its line's final tag word when it starts: invalid, with the record bits that a released line keeps (cleared when all four are set).
This holds for a push that a GO write starts and for one that P3 starts (the fourth record of an owned line, an eviction, a flush step).
The bypass of P3's word and of the GO write into P2 still gives the line as pushing in that cycle, and from the next cycle the live push entry does, because the entry view ranks above the macro, P5 and the write registers.
The entry is released when its write data is transferred, so no push writes a tag word at its end and the push write pointer is gone.
This is the rule that a snooped push already followed.

After the change, at the same phases:

::

   24/88/78  push: allocation to DirtyEvict 2 (250), 10 (750) cycles
             push: data to release 1 cycle; held at most 96
             own:  GO to release 4 cycles; held at most 95
   40/152/144 push: allocation to DirtyEvict 2 (372), 10 (628) cycles
             push: data to release 1 cycle; held at most 161
             own:  GO to release 2 or 4 cycles; held at most 159

The DirtyEvicts still wait behind the RdOwns, and the GO writes still lose two cycles at these phases, where each meets P3 writing its way, but no GO write waits for a push entry any more, and no record replays.

Synthesis of the default configuration (24 entries) gives 49,393 cells with 17,648 registers, against 50,536 and 17,683 before: the 24 done flags, the pointer and its valid flag, and the four P3 done flags go.
The write register of each tag macro takes one more 2:1 choice on bits 40:35 of P3's word, selected by that word's state, which adds about two gates to the path from P3's decision into the write register.
The path from a GO write's take through the invalidating write's conflict into P2's bypass is gone.
The synthesis estimate of the layout misses the clock by 27 ps, against 33 ps before.

We also tried, and did not keep:

- reading an entry freed in this cycle into the free-entry flags, and letting a GO write blocked only by its way try once more before the pointer moves on: 1 phase of 578 below 1.0000 (40 entries, 152/141, 0.9720), with the same trace;
- the second of these alone: 8 phases below;
- the same retry for the invalidating write's pointer on top of both: 8 phases below, 0.9680 to 0.9800.

Results
-------

``make directed-bench`` passes every run, the eight rate runs that were listed misses included, so ``tests/directed/pending`` is empty.
``make rate-sweep``, 306 phases at 24 and 40 entries:

.. list-table::
   :header-rows: 1

   * - RTL
     - phases below one record a cycle
     - lowest
   * - mended (829221d)
     - 17 of 306
     - 0.9323 (24 entries, 88/76)
   * - push released at the write data
     - 0 of 306
     - 1.0000

Every DirtyEvict round trip from 4N - 16 to 4N - 32 in steps of one, with RdOwn from 4N - 8 to 4N - 24, at 24 and 40 entries (578 phases), gave 1.0000, against 27 phases below before.
The rows from 4N - 8 to 4N - 12 at 24, 32 and 40 entries, with seeds 1 to 3 and the queues 4 KiB and 32 KiB apart (1,530 runs), and with seed 4 and the queues 64 KiB and 1 MiB apart (510 runs), gave 1.0000 everywhere; before, 138 of the first 1,530 fell below, 30 of them at 32 entries, the planned size (RdOwn 120 with DirtyEvict 110, 108, 106, 105 and 104).

The locked bench (``signoff run signoff/nectarine_cwb.toml --only bench``) passes its 15 items, the four-state runs pass 11 of 11, and the unknown-output check passes.
The pipeline model was changed to the new rule and passes (1,058,377 states, 118 s on two threads).
Its cover "snoop meets a queued GO write" had been reached only with an invalidating write in the queue, so it is now unreachable; it is replaced by a snoop that meets a live push over its stored word.
A model that releases the push at its data but stores the pushing word fails "drained tag words are settled".

The mutants check passes (all 93.3% and control 70.0% by the locked bench alone, as before), with survivors 96, 105 and 106, the same three as on the mended RTL.
``make proofs`` passes on this RTL: the tracker's proof and the proofs of mutants 94 and 104 hold by k-induction, and both broken variants end undecided.

Short RdOwn round trips
-----------------------

A wider check outside the sweep's grid, every RdOwn round trip from 4N - 8 down to 16 with ten DirtyEvict round trips, found phases below one record a cycle at RdOwn round trips of 20 to 29 with the DirtyEvict round trip at or one to two cycles inside its bound:

::

   N 24 (730 phases), 9 below:  20/80=0.9360 24/78=0.8650 24/79=0.8900 24/80=0.8800 27/80=0.8650
                                28/78=0.9050 28/79=0.8650 28/80=0.8650 29/80=0.8650
   N 40 (1,096 phases), 9 below: 20/144=0.9600 24/142=0.9090 24/143=0.9300 24/144=0.9200 27/144=0.9090
                                28/142=0.9400 28/143=0.9087 28/144=0.9087 29/144=0.9087

The RTL before the change misses there too, at more phases (19 at 24 entries in the same grid, 19 of 85 at 40 entries in RdOwn 16 to 32 against 9).
At these round trips a lap's GOs come back while the next lap allocates, so the DirtyEvicts again wait eight cycles behind the RdOwns (traced at 24 entries, 28/80), and at the DirtyEvict bound that holds push entries up to 97 cycles, past 4N.
Ownership entries have room there (at most 8 RdOwns outstanding), so the order could favour DirtyEvicts while few ownership entries are held.
A trial that sends DirtyEvicts first while at most N - 12 ownership entries are valid moved the misses to RdOwn round trips of 21 to 27 (16 phases at 24 entries, 0.9225 to 0.9992) and was not kept.

Layouts
-------

Every configuration was laid out again from this RTL at 8 threads (commit b641f7d, with the settings below), and each passed a partial sign-off run of slack, electrical, placement and size:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - placed cells
     - routed utilization
   * - frozen (DEF 872afc29)
     - +30.4 ps
     - +4.7 ps
     - 67,822
     - 59.38%
   * - kit-update ECO
     - +10.9 ps
     - +4.4 ps
     - 71,613
     - 60.28%
   * - compact
     - +38.9 ps
     - +8.5 ps
     - 70,218
     - 73.73%
   * - 1ghz
     - +11.8 ps
     - +7.0 ps
     - 71,126
     - 73.94%
   * - 1ghz_spare
     - +9.9 ps
     - +9.0 ps
     - 71,619
     - 74.20%
   * - 1ghz_meco
     - +9.2 ps
     - +9.0 ps
     - 71,619
     - 74.20%

Three settings changed for it:

- The frozen flow's first layout of this RTL missed hold at sign-off by 1.0 ps on one input-port path (``eng_addr[363]`` to ``u_ingress.g_port[7].addr0[27]``, FF), which the flow's repair after global routing had left at least 10 ps clear. The hold margin is now 15 ps, and the path holds (+4.7 ps worst); setup fell from +36.8 to +30.4 ps.
- The speed grade's check that every engine port's buffer joins its skid region found 1,423 of 1,424: the resizer had left an inverter as the only cell on ``eng_valid[7]``. The regions now take an inverter as well.
- The halt-on-error ECO's patch script matched a patch net to a base net that agreed with it on the 8,192 planning patterns but not on the 32,768 fresh ones, so ``u_regs.enable`` differed in the self-check. Leaving that base net out only picked another of the same kind, and the check on a third set of patterns failed. The script now builds such a patch net from its gates in a second plan (30 spares used, 63 nets routed again, against 23 and 50 on 829221d) and checks the result on a third set of patterns.

Whole sign-off run of the frozen layout
---------------------------------------

``make signoff SIGNOFF_PARTS=frozen SIGNOFF_ARGS=--record`` on a clean clone of 74401d6 rebuilt the frozen layout with the same DEF (sha256 872afc29) and ended the sign-off command with SIGNOFF PASS: 28 checks passed, the constraint audit included (5,950 s of the 121 minutes), and the figures went into ``runs/signoff.csv``.
Setup slack is +30.4 ps at SS, hold +4.7 ps at FF, power 64.9 mW on the workload, and the record rate of the locked workload 1.0.

::

   PASS  slack        36 of 36 items passed, 596 s
   PASS  lvs          7 of 7 items passed, 694 s
   PASS  sdc          21 of 21 items passed, 5950 s
   figures: ... power_mw=64.8911 period_ns=1.111 setup_slack_ns=0.030385 hold_slack_ns=0.004687
   SIGNOFF PASS nectarine_cwb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same ``make signoff`` failed one item that is not listed:

::

   FAIL wire_cap: hold WNS -2.37 ps at fast with the update's wire capacitance (extract)

The frozen layout is meant to keep positive slack under the kit update's wire capacitance, so that the ECO starts from it, and with the hold margin of 15 ps it misses by 2.37 ps at the fast corner; the kit-update ECO of the same layout holds (+4.4 ps at sign-off).
The placed-cell count is the listed miss (67,822), the six listed rate runs stayed open, and every other own check passed (SLVT 1.84%, 8 scan chains of 17,648 flops, scan shift, X check, 11 of 11 four-state runs, the other directed runs).
The clock report gave ``clk`` insertion of 368.2 to 411.3 ps at SS with port registers from -18.8 to +22.4 ps of the mean (9.4 ps in release 1.0), and 5,825 hold buffers.
All lines are in ``runs/signoff_mended/checks_record_74401d6.txt``.

The RTL has changed again since (the request order of 97bdd23), so this run stands for the RTL of c87556d only, and every configuration must be laid out and signed off again.

Sweep with the short round trips
--------------------------------

``make rate-sweep`` now runs every RdOwn round trip from 4N - 8 down to 16 cycles, with DirtyEvict round trips from 4N - 16 to 4N - 32 in steps of 2, and prints only the rows with a miss.
On this RTL (commit of this section) it gave:

::

  N 24: rows with a miss, RdOwn round trip, then DirtyEvict round trip = records a cycle over 4000 cycles
    29: 80=0.8650 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    28: 80=0.8650 78=0.9050 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    27: 80=0.8650 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    24: 80=0.8800 78=0.8650 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
    20: 80=0.9360 78=1.0000 76=1.0000 74=1.0000 72=1.0000 70=1.0000 68=1.0000 66=1.0000 64=1.0000
  N 40: rows with a miss, RdOwn round trip, then DirtyEvict round trip = records a cycle over 4000 cycles
    29: 144=0.9087 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    28: 144=0.9087 142=0.9400 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    27: 144=0.9090 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    24: 144=0.9200 142=0.9090 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
    20: 144=0.9600 142=1.0000 140=1.0000 138=1.0000 136=1.0000 134=1.0000 132=1.0000 130=1.0000 128=1.0000
  phases run: 1890
  phases below one record a cycle: N24:29/80=0.8650 N24:28/80=0.8650 N24:28/78=0.9050 N24:27/80=0.8650 N24:24/80=0.8800 N24:24/78=0.8650 N24:20/80=0.9360 N40:29/144=0.9087 N40:28/144=0.9087 N40:28/142=0.9400 N40:27/144=0.9090 N40:24/144=0.9200 N40:24/142=0.9090 N40:20/144=0.9600

Six of the 14 misses are directed runs listed in ``tests/directed/pending`` (24 entries 28/80, 24/78, 20/80, and 40 entries 28/144, 24/142, 20/144), and the runs near the RdOwn bound that were listed before stay in the directed bench as passing runs.

Request order at short RdOwn round trips
----------------------------------------

The 14 misses of the sweep lie where a lap's GOs come back while the next lap allocates.
The GO writes start eight pushes in eight cycles, and their DirtyEvicts meet the next lap's eight RdOwns on the one request channel.
With RdOwn always first, more than half of them waited six to eight cycles, at or past the six that the DirtyEvict bound leaves, so push entries were held past 4N.
A GO write that starts a push then found no free push entry and waited, and a fourth record to a line whose GO had already come back found none at P3 and replayed, which shut the head (24 entries, 28/80: 54 such replays and 540 cycles with the head shut).
Ownership entries had room the whole time (at most 10 of 24 valid, held at most 36 cycles).

We tried four orders with tracers bound into the tracker and the tag pipeline, each on the sweep or on a screen of its hardest phases:

- DirtyEvict first whenever more push entries than ownership entries are valid: 141 of 1,890 phases below one record a cycle, 0.9225 to 0.9998, including 88/80 and 152/144 at the RdOwn bound;
- the same with a margin of two entries: 131 below;
- DirtyEvict first while at most N - 12 ownership entries are valid: 59 of 196 phases of the misses of the first two, below;
- the last, but only for a DirtyEvict that has waited two cycles at the head: 3 of 5,355 phases below (28/79, 28/111 and 28/143).

Sending a whole lap's DirtyEvicts first delays all eight RdOwns of the next lap, in some laps and not in others.
Their GOs then come back spread out, and the pushes of three laps fall within fewer than 4N cycles.
A fourth record that finds the GO already back then needs a push entry at P3, and none is free (the first order at 22/80, 24 entries: 19 such replays and 304 cycles without a record, with push entries held at most 90 cycles).

Mend
~~~~

While at least 12 ownership entries are free, a DirtyEvict that has waited one cycle at the head of its queue goes ahead of a RdOwn.
When both queues hold requests, the two then alternate, so each lap's DirtyEvicts and RdOwns share the burst, and neither waits more than a few cycles.
Near the RdOwn bound fewer than 12 ownership entries are free, and RdOwn goes first as before.
No request passes one of the same line: a line's DirtyEvict is queued only after its GO, so after its RdOwn has left, and a record to a pushing line waits until the push's write data is sent, so after its DirtyEvict has left.

- The tracker registers ``own_room`` from a count of the ownership valid flags. A scratch synthesis of the count alone, mapped to generic two-input gates, gives about 100 gates with 18 cells on the longest path at 24 entries, and about 200 with 25 at 40 entries, from the valid flops to the one flop. No signal from P3 or the response logic reaches it in the same cycle.
- The link registers ``push_req_waited``, set while the DirtyEvict head is valid and not taken.
- The request register's select is ``pick_push``, two gates from these flops and the two queue heads, in place of the RdOwn queue's valid flag.

The change adds 2 flops, the count and one gate level on the select of the request register.

Traced over cycles 1,500 to 5,500 of the ``rate`` run (allocation to DirtyEvict transfer, in cycles, 1 being no wait):

::

   before
   24/28/80   push: allocation to DirtyEvict 1 (297), 5 (27), 6 (27), 7 (432), 9 (81); held at most 97, 162 held past 4N
              GO write waits for a push entry 216 cycles; 0.8650
   40/28/144  push: allocation to DirtyEvict 1 (201), 5 (19), 6 (95), 7 (532), 9 (57); held at most 161, 114 held past 4N
              GO write waits for a push entry 152 cycles; 0.9087
   after
   24/28/80   push: allocation to DirtyEvict 1 (250), 2 (125), 3 (125), 4 (250), 5 (250); held at most 93
              own: held at most 36, as before; no replay; 1.0000
   24/29/80   push: allocation to DirtyEvict 1 (209), 2 (480), 3 (227), 4 (84); held at most 92
              own: at most 12 valid, held at most 40 (36 before); 1.0000
   24/24/78   push: allocation to DirtyEvict 1 (250), 2 (312), 3 (374), 4 (63); held at most 90; 1.0000
   24/20/80   push: allocation to DirtyEvict 1 (750), 2 (124), 3 (125); held at most 91; 1.0000
   40/28/144  push: allocation to DirtyEvict 1 (250), 2 (125), 3 (125), 4 (250), 5 (250); held at most 157; 1.0000
   24/88/80 and 40/152/144: the same as before (RdOwn first throughout)

Results
~~~~~~~

``make directed-bench`` passes every run, and the six listed runs (24 entries 28/80, 24/78, 20/80, 40 entries 28/144, 24/142, 20/144) now pass, so ``tests/directed/pending`` is empty again.
Two runs are added at odd DirtyEvict round trips between the sweep's steps, 24 entries 28/79 and 40 entries 28/143, which gave 0.8650 and 0.9087 with RdOwn always first and now pass.
``make rate-sweep`` gives ``phases run: 1890`` and ``phases below one record a cycle: none``.

.. list-table::
   :header-rows: 1

   * - grid
     - RdOwn first
     - alternating while 12 ownership entries are free
   * - ``make rate-sweep``, 24 and 40 entries, 1,890 phases
     - 14 below, 0.8650 to 0.9600
     - none below
   * - odd DirtyEvict round trips 4N - 17 to 4N - 31 in the rows 20, 24, 27, 28 and 29, 24 and 40 entries, 80 phases
     - 4 below (24/79, 28/79, 28/143, 24/143), 0.8650 to 0.9300
     - none below
   * - every DirtyEvict round trip from 4N - 16 to 4N - 32 in steps of one and every RdOwn round trip from 4N - 8 to 16, at 24, 32 and 40 entries, 5,355 phases
     - not run
     - none below

The threshold of 12 free entries is not critical: 8, 10, 12 and 14 gave no miss on the 196 phases that the other orders missed, and 4 and 16 gave 7 and 4 misses.
The locked bench passes its 15 items, and the mutants check passes with all 93.3% and control 70.0% by the locked bench alone and the same three survivors (96, 105, 106).
The four-state runs pass 11 of 11, and the unknown-output check passes.
Not run on this RTL: synthesis and layout, the protocol models and the proofs.
All rate runs use seed 4 with the queues 4 KiB (24 entries) or 32 KiB (40 and 32 entries) apart.

Frozen layout of the request order
----------------------------------

The frozen design was laid out once from the RTL of 97bdd23 in the workspace (8 threads, DEF sha256 13e6fb16), to see the request order through timing.
A partial sign-off run (``--only slack,electrical,placement,size``) passed: setup +29.3 ps at SS and hold +5.9 ps at FF, with 49,488 synthesized cells.
``make check-wire-cap-routed`` on it passed: setup and hold are met at both corners with the kit update's wire capacitance.
No whole run and no other configuration was made from this RTL.
