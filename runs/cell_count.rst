Placed cells at freeze
======================

The routed design of the first whole sign-off run held 65,015 cells against the specification's 50,000.
Before fixing the outline we made two further attempts on the count, beside the tracker's 24 entries, and laid out each change to GDS.
Each run took about two minutes on 8 threads, so every idea was judged on a routed database.
Counts leave out taps, fill and decap cells, as the project's own check does.

Where the cells were
--------------------

At the start, 15,788 flops, 11,700 inverters behind them and 7,664 hold buffers made up more than half of the 65,015 cells.
The kit's scan flop has only an inverted output, and synthesis keeps each register's polarity, so nearly every flop drove an inverter.
We traced each hold buffer chain of the first freeze layout from its source to its end:

.. list-table::
   :header-rows: 1

   * - path
     - hold buffers, before
     - after the gate copies
   * - input port to flop
     - 2,563
     - 3,357
   * - flop through a hold mux or inverter to flop
     - 4,185
     - 501
   * - scan output to scan input
     - 580
     - 262
   * - flop to macro input
     - 213
     - 199

The register-to-register misses were pipeline stages of 128 and 512 bits (the link skids, ``fill_data``, ``link_wdata``, the merge queues and ``p1_data`` to ``p3_data``), each behind its own clock gate.
A gate with hundreds of flops had a subtree of four buffer levels below it, so two stages shared no clock path below their gates, and the 5% derates on those levels opened more than the clock-to-output delay could cover.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - synthesized cells
     - hold buffers
     - placed cells
   * - base
     - layout of the first whole sign-off run
     - 47,979
     - 7,664
     - 65,015
   * - gates
     - synthesis may use the inverting gates of half and two-thirds drive (not xp33), at high effort
     - 46,751
     - 9,669
     - 65,493
   * - margin
     - as gates, hold margin 5 ps in place of 10
     - 46,751
     - 8,923
     - 64,636
   * - no HB1
     - as margin, smallest delay cell barred
     - 46,751
     - 10,317
     - 66,864
   * - outline
     - as margin, on the frozen outline
     - 46,751
     - 8,445
     - 64,990
   * - skew 10
     - as outline, tree skew limit 10 ps in place of 20
     - 46,751
     - 9,036
     - 65,065
   * - gate x4
     - as outline, clock gates as ICGx4 LVT
     - 46,751
     - 7,319
     - 63,007
   * - copies 32
     - as gate x4, each gate copied for every 32 flops
     - 46,751
     - 4,994
     - 60,969
   * - copies 16, 64
     - groups of 16 and of 64 flops
     - 46,751
     - 5,363, 5,575
     - 61,816, 61,768
   * - input gates early
     - as copies 32, gates of input registers one tree level higher
     - 46,751
     - 5,799
     - 61,782

The inverting gates took the flops' inverted outputs straight into OAI22 and OAI221 hold muxes and removed 40% of the inverters, but the inverters had been the delay on short register-to-register paths, and hold repair put back more buffers than synthesis saved.
The smaller hold margin saved 750 buffers, and the extracted timing read the same worst hold at the fast corner for both margins (+6.2 and +6.4 ps), so we kept it.
Barring the smallest delay cell made repair chain larger ones and add inverter pairs.
A tighter skew limit gave the tree more buffers and more hold buffers.
Clock gate copies removed most register-to-register misses, because each copy drives its group from at most one leaf buffer, and the stages now share the tree down to the copies.
Hanging the input registers' gates one level higher moved their misses to the paths behind them, so it was dropped.

We kept the synthesis gates, the 5 ps margin and the gate copies of 32 flops.
Sign-off's slack, electrical, equiv, rtl, structure, crossings and gatesim checks passed on that layout, with setup +26.5 ps and hold +5.8 ps.

What remains
------------

The best count, 60,969, is still outside the project's window of 42,500 to 57,500, and stays listed in signoff/pending.
About 3,400 hold buffers remain on input-port paths, where the budget's minimum of zero counts from the mean clock arrival and the derates on a tree of about 370 ps open some 20 ps at the fast corner.
The flops themselves (15,788, with 464 gate copies) follow from the interface: two-entry skid buffers on eight 176-bit ports, three 512-bit link registers, the link skids and 24 tracker entries with two line addresses each.
Fewer cells would need fewer of these registers, which is an architecture change, so the RTL was frozen as it stands.

Not run on the runs other than copies 32: the sign-off command, DRC and LVS.
