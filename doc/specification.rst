nectarine-cwb specification
===========================

nectarine-cwb is the completion writeback engine of one coherent-attach link.
Eight compute engines hand it 16-byte completion records with their host addresses.
The engine takes ownership of each completion-queue line from the host, merges the records into a 512-line, 4-way cache, and pushes every line whose four records are in as a dirty writeback.
The chip has two links and places two copies of this block, so the one thing that differs between the copies, the ring node number, comes in on pins.

The block is one level, ``nectarine_cwb``, laid out flat on ASAP7 with 12 SRAM macros.
Everything seen at its ports and registers is specified in the Interface document, which this document does not repeat.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``nectarine_cwb``
   * - modes
     - ``func``, ``shift``
   * - core clock
     - ``clk``, 1.111 ns (900 MHz) in ``func``, 10 ns in ``shift``
   * - ring clock
     - ``ring_clk``, 10 ns in both modes, asynchronous to ``clk``
   * - resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring), both active low and asynchronous
   * - port prefixes
     - ``eng_``, ``link_``, ``snp_``, ``ring_``, ``scan_``
   * - tracker size
     - parameter ``TRACKER_ENTRIES`` (N), 32 planned, 24 to 40 allowed

Normal operation
----------------

A record enters at one of eight engine ports, waits in that port's two-entry skid buffer, and is picked by a round-robin arbiter.
The pipeline head takes one operation a cycle, a snoop first, then a record waiting for replay, then a new record.
The tag pipeline finds the record's line in the cache.
A record to a line that the engine owns, or has asked for, is merged into the data macros at once.
A record to a line that is not in the cache takes a way, and the engine sends RdOwn for the line.
The host answers with the line's data and then a GO.
The fill writes only the quarters that no record has written since the RdOwn.
Once a line's four records are in and its GO has been accepted, the engine sends DirtyEvict.
The host answers with GO_WritePull, the engine reads the line from the four data macros of its way pair and sends it, and the line becomes invalid.

The host may take a line back at any time with a snoop.
The engine answers RspIFwdM with the whole line if it owns the line, and RspIHitI otherwise.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - contents
   * - ingress
     - ``cwb_ingress``
     - ``clk``
     - eight skid buffers, round-robin arbiter, alignment check
   * - tag pipeline
     - ``cwb_tag_pipe``, ``cwb_released_table``
     - ``clk``
     - head arbiter, replay queue, stages P0 to P5, four tag macros, replacement state, released-line table, response tag writes, tag clear
   * - tracker
     - ``cwb_tracker``
     - ``clk``
     - N ownership entries and N push entries in flops, snoop conflict check
   * - merge data path
     - ``cwb_merge``
     - ``clk``
     - eight data macros in four quarter slices, write queues with read bypass, line read
   * - snoop engine
     - ``cwb_snoop``
     - ``clk``
     - snoop pin flops and queue, response flops
   * - link interface
     - ``cwb_link``
     - ``clk``
     - request and write-data arbitration, output registers at the pins
   * - ring node
     - ``cwb_ring``
     - ``ring_clk``
     - packet forwarding, request take-off, handshake to the core
   * - registers
     - ``cwb_regs``
     - ``clk``
     - control, status, error capture, counters
   * - wrappers
     - ``cwb_tag_ram``, ``cwb_data_ram``, ``cwb_icg``, ``cwb_sync``, ``cwb_reset_sync``
     - both
     - the SRAM macros, the kit's clock gate, two-flop synchronizers, reset synchronizers

Cache organization
------------------

The cache has 128 sets of 4 ways, 512 lines of 64 bytes.

Tag word
~~~~~~~~

Each way has one 128x64 two-port tag macro (one read port, one masked write port), one word a set.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 34:0
     - tag, byte address bits 47:13
   * - 36:35
     - state: 0 invalid, 1 pending, 2 owned, 3 pushing
   * - 40:37
     - record bits, one for each quarter
   * - 41
     - tagged: the way has held a line since the tag clear, which tells a released line from an unused way
   * - 63:42
     - zero

P3 and the tag clear write whole words, and GO writes change only bits 41:35 through the write mask.
A word that starts a push is stored as the line's final word, invalid with the record bits that a released line keeps, and the push entry shows the line as pushing to P2 and P3 until the write data is accepted; the entry is released at that transfer, so no tag write follows the data.
The record bits count the records received since the line was last pushed with all four.
A snoop, an early eviction or a flush leaves the tag and the record bits in place with the state invalid, and we call such a line released.
When P3 gives a released way whose record bits are not zero to another line, the released line and its bits move into the released-line table, and every allocation looks its own line up there.

Set index
~~~~~~~~~

Index bits 2:0 are byte address bits 8:6.
Index bits 6:3 are byte address bits 12:9, XORed with every four-bit group of the tag: bits 16:13, 20:17, and so on up to bits 47:45, which are padded with a zero.

Consecutive lines of one queue then fill eight consecutive sets before the fold moves them.
Eight queues whose bases are a power of two apart, at 2^9 bytes or more, differ in three adjacent address bits.
The fold puts any three adjacent bits at or above bit 13 on three different index bits among 6:3, and bits 12:9 are index bits 6:3 directly.
So the eight queues always use eight different groups of eight sets, 64 sets in all.
The plan's first index, the XOR of seven-bit groups, put such queues on index bits 2:0 as well and collided with the line offset within a queue.

Data macros
~~~~~~~~~~~

Eight 256x128 single-port macros hold the line data.
Macro (p, q) holds quarter q of ways 2p and 2p+1, at row {set, way bit 0}.
A record writes one macro.
A fill writes up to four macros, those of its way pair.
A push or a snoop reads the four macros of its way pair.

Each macro has a three-entry write queue in front of it.
The macro writes the oldest entry in every cycle in which it does not read, so writes reach the macro in the order in which they entered the queue, and a fill quarter goes ahead of a record that enters in the same cycle.
A read takes the macro for one cycle, and the newest queued data for its row wins over the macro's, so no read misses an earlier write.

A record has passed P3 when it reaches the queue, so the queue never refuses one, and one can arrive in every cycle.
A line read is let in only if an entry stays free for the record of the cycle in which the macro reads.
A fill quarter is let in only if that entry stays free also for a read decided in the same cycle, so reads go ahead of fills and neither test waits for the other.
Both tests use the entry count before the fill, which is known a cycle ahead and held in a register.
When a fill or a read has been refused for four cycles in a row, the pipeline head takes no new record until it is let in, so a stream of records to one macro cannot hold it off.

Line states
-----------

.. list-table::
   :header-rows: 1

   * - from
     - event
     - to
   * - invalid
     - record, way taken, RdOwn queued; a released line resumes its record bits from its way or from the released-line table
     - pending
   * - pending
     - record merged
     - pending
   * - pending
     - GO accepted, fewer than four record bits
     - owned
   * - pending
     - GO accepted, four record bits (or a flush running)
     - pushing
   * - owned
     - record merged, four record bits
     - pushing
   * - owned
     - set full and chosen as victim, or flush
     - pushing
   * - owned
     - snoop
     - invalid, released
   * - pushing
     - write data accepted
     - invalid, record bits cleared if all four were set, else kept as history
   * - pushing
     - snoop
     - invalid, and records still wait until the write data is accepted; write-pull data first offered after the snoop is marked bogus

A pending line whose GO has been accepted and whose fill has been queued is owned for every operation behind them, even before its tag word is written, and its GO tag write waits until the fill is queued, so no push of the line reads a macro ahead of its fill.
A pending line whose GO has not been accepted answers a snoop with RspIHitI and stays pending.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P0
     - head arbiter picks a snoop, a replayed record or a new record; the set index is formed
   * - P1
     - read all four tag macros at the set; read the replacement state
   * - P2
     - compare tags; bypass tag writes to the same set from P3, P4, P5 and the GO writes; match set and way against the tracker
   * - P3
     - decide: merge, allocate and request, evict, start a push, answer a snoop; allocate or update a tracker entry
   * - P4
     - masked tag write; data-macro command to the slice registers
   * - P5
     - hold the tag word written in P4, because a read sampled on the same edge as a write returns the old word

Link responses never take a head slot.
At one record a cycle a line already takes four slots, and a slot for each GO and each write pull would cap the rate at 4/6 of a record a cycle.
A GO works from its ownership entry, and its tag word is written through the write port of its way's macro in a cycle when P4 writes another way, or later. A push has no tag write at its end.
The response queue holds only the number of the tracker entry, and the word is formed from the entry when the write lands.
When P3 changes a line that has a live tracker entry, it updates the entry or cancels its queued GO write in the same cycle, so an older GO write never lands over a newer P4 write.
P2 and P3 take a live entry as the line's current state.
A push entry that P3 or a landing GO write takes in this cycle is matched at P2 as if it were live, from P3's decision and from the GO write, so the operation behind a push start sees the line as pushing and knows its entry although the word stored is invalid; in the cycle in which a GO write lands, P2 takes the line's state from that write and not from the ownership entry it releases.
P3 works from P2's match a cycle old, so a snoop can mark a push entry in the cycle of its release; every push-entry allocation clears that mark.

A record that reaches P3 and cannot go on (its set has no free way, or its line is pushing) enters a four-entry replay queue at the head.
While that queue holds a record, every younger record that reaches P3 enters it too, and the ingress issues nothing new, so records keep their order.
The head issues the replay queue's oldest record when no snoop is waiting, one at a time.

Way choice
~~~~~~~~~~

A new line takes an invalid way without history first, the first at or after a global two-bit counter that every RdOwn advances, a released line's included.
Successive lines therefore use different tag macros, and the GO writes of one way never pile up behind a stream of P4 writes to that way.
With no such way, it takes a released way.
With no invalid way at all, the least recently used owned line (pseudo-LRU, three bits a set, in flops) is pushed, and the record waits for the way.
Only one line of a set is pushed for a waiting record at a time: while a line of the set is pushing, the replayed record waits for that way and pushes no other.
The pseudo-LRU bits need no reset value, since a set evicts only when all four ways are held and each was allocated, and so touched, since the reset. The reset clears them all the same.
``make proofs`` shows this for the reset value inverted in two k-induction proofs, each on one free set: the tracker views and writes only ways allocated since the reset, and, with that as given, the tag pipeline with the inverted reset value gives the outputs of the design.
Both proofs hold with ``scan_en`` low and start from every register at zero. The same miter does not pass on a variant that also inverts the root bit's update on a touch.
``push_pulled`` in the tracker has no reset of its own either. It is cleared at every push-entry allocation and read only together with ``push_valid``, so its value in a free entry never reaches an output. Its reset branch stands for ``own_valid`` and ``push_valid``.

Released-line table
~~~~~~~~~~~~~~~~~~~

The tag word has room for one line, so the record bits of a released line whose way another line takes are kept in a table of 16 entries in flops, each a line address, four record bits and a valid bit.
P3 writes an entry when an allocation takes a released way whose record bits are not zero and whose line differs.
Every record at P2 is compared with every entry, and the match, corrected for the entry that P3 frees or writes in the same cycle, is held in flops for P3.
An allocation at P3 ORs the bits of its entry into the new tag word and frees the entry, so the line resumes its count at its next RdOwn and is pushed at the GO if its four records are in.
A new entry enters at the newest end and moves the entries ahead of the first free one down by one, and an entry that P3 frees in the same cycle counts as free, so the oldest drops out only when all 16 stay valid, and that line's later records start a new count.
The match held for P3 moves with the entries, and it is cleared when its entry drops out.
The table is the only state that a released line keeps outside the tag macros, and a core reset clears it.
Each entry's line and bits are loaded through its own clock gate, enabled only when the entries move, and the valid bits are plain flops, so a free clears its entry in any cycle.

We sized the table with the reference model's cache shadow, which keeps such lines without a bound.
Over 2,000 seeds of the bench's ways run and every other run of the bench, the model held at most 10 lines at once (6 in all but 33 seeds), and the RTL agreed.
The ways run holds 18 lines in three groups of six, so at most 14 wait outside the cache, when all three groups share a set, and 16 is the smallest power of two above that.
A table of 8 dropped a live count in 2 of 75 seeds of the ways run.
The queue workloads never use the table.
The random runs write a pool of 900 lines in random order, where a line returns after any number of others, so no bounded table serves them; they pass, because a dropped line's records still reach the host at its eviction, flush or snoop.
The table adds 772 flops and about 2,700 cells in synthesis.

Fill and record on one quarter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record that merges into a pending line sets its quarter in the ownership entry's fill mask at P3, two cycles before its data enters the macro's write queue.
The fill reads the fill mask again in every cycle in which some of its quarters wait for room, and each write queue keeps the order in which writes entered it, with the fill ahead of a record that enters in the same cycle.
So the record wins over the fill whether its data comes before or after.

Link interface
--------------

Fill data lands in a pin register and then moves to the fill register, which feeds the four slices.
The move waits while the fill register still holds a line whose quarters are not all queued, and ``link_rdata_ready`` is low while both registers hold a line.
A quarter is queued once its macro's write queue keeps a free place after that cycle's write and one more for a read decided in the same cycle.
A fill that has waited four cycles stops new records at the head, the last record taken reaches its write queue five cycles after the head, and the queue frees the two places that the fill needs in the next two cycles, so the fill is queued by its eleventh cycle (4 + 5 + 2) and ``link_rdata_ready`` is low for at most 11 cycles at a time outside reset and the tag clear.
A line read of the fill's way pair takes the macro for a cycle, and a replayed record can take the place freed after it, so each line read in that time adds at most two cycles (the Interface document's 11 + 2R).
The host may send a GO in the cycle after its data transfer, so data that still waits in the pin register counts as arrived when its GO is checked.
A GO whose data has not been transferred at all is a protocol error, and it is dropped and captured in the error registers.

Requests leave from one output register at the pins.
RdOwn requests go ahead of DirtyEvicts, because an ownership entry has half the engine cycles of a push entry in its round trip, and a burst of GOs that starts eight pushes must not hold back the RdOwns of the next eight lines.
While at least 12 ownership entries are free, a DirtyEvict that has waited a cycle at the head of its queue goes first instead, so that the two alternate while ``link_req_ready`` stays high (section Throughput); with ``link_req_ready`` low in between, every waiting DirtyEvict goes first.
A snoop's line read goes ahead of waiting push reads, and lines already read leave on ``link_wdata`` in the order read.
The line read has four places in front of the pins (the output register and a three-entry skid queue), because a place is taken for the five cycles from the read decision to its release, and eight write pulls can come in a burst.
A snoop's line read waits in a four-entry queue ahead of the line read arbiter, and the snoop engine lets a snoop in only with a place in it, so the queue does not overflow while ``link_wdata`` is stalled.
Whether write-pull data is bogus is fixed when the line is loaded into the output register, from its push entry's snooped mark at that time.
The line takes the mark when its read is issued, and the link registers each snoop that P3 marks on a push entry, so a line waiting in the read pipeline or the skid queue also takes a later mark.
A snoop after the load is answered with its own data after the push data.

Snoop engine
------------

A snoop lands in a pin register, where its line is compared with every ownership entry in one cycle, from one copy of the line for each group of eight entries.
A snoop to a line whose GO is in but whose fill is not yet queued waits in the pin register, because the line counts as owned only once both are in.
The snoop then enters a two-entry queue, and from its head the pipeline head with top priority.
It enters the pipeline only with two credits, each one of four.
The first is a place for its answer (three answer queue entries and the response flops), which comes back when the response is transferred.
The second is a place for its line read in the link interface's snoop read queue, which comes back when the read leaves that queue, or at once with an RspIHitI answer.
Both are needed because the response and the data leave on different channels, and with ``link_wdata`` stalled, responses go on while reads wait.
The line read waits in that queue ahead of push reads, and P3 sends to the replay queue any record whose slot still has a snoop read waiting, so the snoop's data holds exactly the records merged before it.

Flush
-----

A flush runs in four steps.
It first waits until no record is offered at the head, the replay queue is empty and no record is in P1 to P3, so every record accepted before it has merged or allocated its line.
It then walks the 512 ways, one head slot a step behind snoops, replays and records, and each owned line it meets starts a push; a step that finds no free push entry is issued again, and the walk goes back to the oldest such step.
A pending line whose GO lands while the flush runs is pushed at once, whatever its record bits.
The flush ends when the walk has passed every way, no operation is in P1 to P3, and no ownership or push entry is live.
It cannot end on the tag words, because a pushing line's word is invalid from the start of its push; its push entry stays live until the write data is accepted.

Clocking and resets
-------------------

``clk`` runs everything but the ring node, and ``ring_clk`` runs the ring node only.
A register access crosses between them by a four-phase request/acknowledge handshake whose data is held stable while the request or acknowledge is high.
The request, the acknowledge and the core-ready flag cross through two-flop synchronizers, and the data they qualify is sampled only after the synchronized control.

Each reset is synchronized in its own domain by a two-flop reset synchronizer and applied synchronously.
Each ready flop at the ports is computed an edge ahead, so it is masked by the synchronized reset, which keeps the port closed at the edge at which the reset first clears the logic behind it.
The mask puts the synchronizer's output on the ready port paths, which have the whole period less the output budget, and the synchronizer's first stage still drives nothing but the second.
ASAP7's scan flops have no asynchronous reset, so no flop in the design has one, and each clock must run while its reset is asserted.
The reset lengths are given in the Interface document, section Resets.
The core reset needs two synchronizer cycles and one cycle to clear every flop, and a fourth cycle covers an assertion just after an edge.
The ring reset needs the same four ``ring_clk`` cycles, and at 10 ns these cover the core's two-flop synchronizer of the ring request many times over.
A core reset drives the core's acknowledge low at once, and the ring side sees core-ready fall through its synchronizer.
The core-ready flag stays low for the 128-cycle tag clear after the core reset, about 14 ``ring_clk`` cycles at 1.111 ns (12.8 at the speed grade's 1.0 ns), which covers the ring's synchronizer.

Modes and scan
~~~~~~~~~~~~~~

``func`` times ``clk`` at 1.111 ns and ``ring_clk`` at 10 ns.
``shift`` holds ``scan_en`` at 1 and times both clocks at 10 ns.
There are eight scan chains.
Chain 7 holds the ``ring_clk`` flops, and chains 0 to 6 the core flops, balanced in length.
No chain ends on a synchronizer's first stage.
Clock gates wrap the kit's ICG cell, with its test enable on ``scan_en``.

Clock tree
~~~~~~~~~~

``clk`` enters at the east edge and ``ring_clk`` at the west end.
Before the tree is built, each clock gate is swapped for the kit's x4 LVT gate and copied for every group of about 32 flops that lie together, with the same enable, test enable and clock, and each copy stands among its flops.
Pipeline stages behind different gates then share the tree down to the copies, so the derates on unshared levels stay small and most register-to-register paths need no hold buffer.
The macros' clock pins hang on the register tree about 30 ps ahead of the registers that drive them, to cover most of their 50 ps hold time.
Skew is bounded at 20 ps, so the registers on port paths stay near the mean arrival, from which the port budgets count.
The tree's nets that reach no register are routed on M5 to M7, which have a quarter to a half of the resistance of M2 and M3, and the root is a BUFx24 at the port.
The middle of the core is 140 um from the port, and with these the mean insertion at the slow corner is about 345 ps (run record "Clock tree depth").
The builder still pads the paths to plain flops with buffers of fanout one to match the gated paths, so the tree has 10 to 12 levels where its sinks need about six.

Throughput
----------

A line needs four records, so at one record a cycle a new line starts every four cycles.
By Little's law, N ownership entries sustain that rate while each entry is held for at most 4N cycles, and N push entries likewise.
An ownership entry is held from its allocation at P3 to the landing of its GO tag write.
Of that time, the engine's own part is at most 8 cycles: two or more from P3 to the ``link_req`` transfer through the request queue and output register, and two or more from the GO transfer to the entry's release through the response tag write.
A push entry is held from its allocation to the transfer of its write data.
The engine's part is two cycles or more from the allocation to the ``link_req`` transfer and six from the GO_WritePull transfer to the data offer, and the free flag is found a cycle ahead, so an entry is handed out again two cycles after its write data.
Each use then takes the host's round trip and 10 cycles when the DirtyEvict does not wait behind RdOwns, and the engine's part of at most 16 cycles leaves 6 for that wait.
The six run through the response register, the pull queue, the read issue, the issue register, the macro read and the output register.
So the host's round trips must stay within 4N - 8 cycles for RdOwn and 4N - 16 for DirtyEvict, as the Interface document states.
Snoops take head slots and line reads, so the rate is stated without them.

A DirtyEvict waits behind the RdOwns that are queued while ownership entries are short.
A lap's eight GOs come back while a later lap allocates whenever the RdOwn round trip is near 4N or near the length of a lap, and then six of its eight DirtyEvicts wait eight cycles, two more than the bound leaves.
At the RdOwn bound the other push entries have room for it, because a push writes its line's final tag word when it starts and its entry goes with the write data.
At RdOwn round trips of 20 to 29 cycles they do not: with RdOwn always first, push entries are held up to 97 cycles at 24 entries, past 4N.
At such round trips few ownership entries are held (at most 12 in the runs traced), and while at least 12 are free, a DirtyEvict that has waited a cycle at the head of its queue goes ahead of the RdOwns.
The two requests then alternate, and in the runs traced a DirtyEvict waited at most four cycles and an ownership entry was held at most 40 cycles, far inside 4N (run record "Push entries released at the write data", section Request order at short RdOwn round trips).
Near the RdOwn bound fewer than 12 ownership entries are free, so RdOwn keeps going first there.
Sending every DirtyEvict first while ownership entries have room delays a whole lap's RdOwns, spreads its GOs and bunches the push allocations of later laps, so it fails at other round trips.
A record to a pushing line waits for the push, so the rate also needs lines that are not reused before their previous push has completed.

The link channels carry one RdOwn and one DirtyEvict every four cycles, one fill and one push every four cycles, so none of them limits the rate.
Each data macro sees at most three operations for each line of its way pair (a record write, a fill write and the push read), about one in three cycles, but they come in bursts, and the write queue is sized by the bursts.

- The eight lines of a lap take consecutive values of the way counter, so each burst of a lap meets a way pair's macro in two cycles out of four, for its records to one quarter, its fills and its write pulls alike.
- On slice 1 the bursts meet. A line's fill enters the queue 6 to 9 cycles after the line's first record leaves P3, and its second record 10 cycles after, so a macro there takes eight writes in about ten cycles.
- Write pulls come in bursts as well, and at some round trips four line reads of an earlier lap fall into the same cycles.

With reads first, at most four writes are then queued at once.
Three entries hold all but the last, a fill, which waits in the fill register, and the head stops only after four refused cycles.
We simulated the round trips over the whole range at 24 and 40 tracker entries, with the queues 4 KiB, 32 KiB and 1 MiB apart, and no fill or read waited more than three cycles in a row, so the head never stopped for the data macros.
A fourth entry would take every write at once, for 1,088 more flops.

Snoop latency
-------------

A snoop is answered within 9 cycles when nothing contends.
The path is the pin flop, the snoop queue, the conflict check, the head, P1 to P3, and the response flop.

When a snoop meets a merge to its line, the two contend for the line.
We bound the wait with the argument of A FIFO buffer with real-time interface (Yakovlev, Kinniment and Xia), section 4: when two sides contend for one slot, the other side can win at most once per handshake.
Here the head gives snoops priority, so the merge side can be ahead of a snoop only if it entered the pipeline before the snoop reached the head, and any record that enters after the snoop waits for it.
The snoop therefore waits behind at most one merge to its line, and the bound is 13 cycles.

Size
----

The plan budgeted 42,000 synthesized and 50,000 placed cells at 32 tracker entries.
We counted cells at the first synthesis and placement and set ``TRACKER_ENTRIES`` to 24, the smallest size that the architects accept, because every larger size moves the count further from 50,000 (run records "First placement, 32 tracker entries" and "Placement at 24 tracker entries").

.. list-table::
   :header-rows: 1

   * - count
     - 32 entries
     - 24 entries
   * - synthesized cells
     - 48,241
     - 43,888
   * - flops
     - 15,906
     - 14,744
   * - placed cells, before the clock tree
     - 54,536
     - 49,721

Every layout misses the requirements' size of about 50,000 placed cells, which the project's placed-cell check takes as 42,500 to 57,500, and the miss stands in the open list of the sign-off.
The count below, unit by unit on the frozen layout of 89740b6, is its cause, and the later mends of the RTL add the released-line table (772 flops) and a third write-queue entry in front of each data macro (1,088 flops) to it.
The estimate took 10,500 flops, with no inverters behind them, and left out hold repair on port paths and the clock gate copies.
The interface sets most flops: every register that holds a record, a line quarter or an address is as wide as its port, and the tracker holds 24 entries of about 143 bits.
The kit's scan flop has only an inverted output, and synthesis keeps every register's polarity so that the equivalence checks can pair them, so some flops drive an inverter.
Port budgets count from the mean clock arrival, and at the fast corner the 5% derates on the tree open about 20 ps between an input port and its register, which hold buffers fill.

.. list-table::
   :header-rows: 1

   * - part
     - by unit
     - routed, 89740b6
     - basis
   * - ingress skid buffers and arbiter
     - 3,045
     - 3,045
     - eight ports, two entries of 176 bits each, and the record register behind the arbiter
   * - link registers and skids
     - 3,294
     - 3,294
     - the 512-bit write-data, read-data and fill registers, the three-entry 512-bit data skid, request and snoop queues
   * - tracker entries
     - 3,438
     - 3,438
     - 24 entries of line address, set, way, record and state bits, and the request queues
   * - merge queues and slice registers
     - 2,854
     - 2,854
     - two queues of two 128-bit rows in front of each of the eight data macros, and each slice's record register
   * - tag pipeline data
     - 2,126
     - 2,126
     - the record and tag words of stages P1 to P5, the replay queue and the GO write words
   * - pseudo-LRU
     - 384
     - 384
     - three bits for each of 128 sets
   * - snoop engine, registers, ring, reset synchronizers
     - 647
     - 647
     - snoop queue and pinned line, counters and error capture, ring skid and output
   * - logic
     - 27,550
     - 28,232
     - the synthesized gates, with about 4,300 inverters behind scan flop outputs (4,551 routed) and 116 tie cells
   * - port buffers
     - 2,700
     - 2,696
     - one for each switching signal port
   * - scan
     - 180
     - 180
     - a test-enable buffer for each group of up to four clock gates of one enable (172 groups of 562 gates and copies), and a driver for each chain
   * - clock tree
     - 2,150
     - 2,138
     - 98 clock gates with 464 copies of one per 32 flops, about 1,570 tree buffers and 12 macro clock buffers
   * - hold buffers
     - 5,200
     - 5,541
     - mostly on input-port paths (3,906 routed), then between registers (953), on scan paths (637) and at macro inputs (45)
   * - timing repair, net of removed gates
     - 4,900
     - 5,151
     - buffers, remapped logic and slew buffers, less the synthesized gates that repair took out
   * - total
     - 58,500
     - 59,726
     - against the estimate of 50,000

The counts by unit come from the frozen RTL, its synthesized netlist and the routed design of b00bbcb.
The last column is the routed design of the final sign-off runs, after the eviction fix, the restored port buffers and the 10 ps hold margin (run record "Closure of the frozen design").
The project's placed-cell check holds every layout to 50,000 within 15%, so it fails while the count misses, and the open list names the miss.
At 32 tracker entries the tracker alone would add about 1,150 flops and their logic.

Floorplan
---------

The outline is a 2:1 rectangle with the long edges north and south, fixed at RTL freeze from a starting utilization of 53%.
The core area is the scan-inserted netlist's cell area plus the macro area, over 0.53.
The macros take 12,359 um2: eight data macros of 16.72 by 84 um and four tag macros of 8.36 by 33.6 um.
At the plan's estimate of 6,800 um2 of cells, the core would be about 269 by 134 um.

The frozen netlist has 7,107 um2 of cells as synthesized.
Scan insertion swaps each of its 15,788 flops for the scan flop of the same drive and adds a test-enable buffer to each of the 98 clock gates and a driver to each of the eight chains, which gives 8,265.3 um2.
With the macros that is 20,624.7 um2, and at 53% the core needs 38,914 um2.
As a 2:1 rectangle on the kit's 0.27 um rows and 0.054 um sites this is 517 rows by 5,170 sites, a core of 279.18 by 139.59 um (38,971 um2, 52.92%).
The die is the outline that integration sees in the LEF abstract, so it must be a 2:1 rectangle as well.
It adds four rows (1.08 um) north and south and 40 sites (2.16 um) east and west, which gives 525 rows by 5,250 sites, 283.50 by 141.75 um (40,186 um2).
The four slices take 4 x 49.44 um, which leaves a hub of 81.42 um for the tag macros and the logic between them, above the 50 um that the floorplan requires, so the macro row fits (review finding R8).
The flow settings hold these figures, and the floorplan check compares every layout with them.
The outline stayed when synthesis was opened to the weak drives and the eviction fix changed the RTL (1f7b15a): that netlist filled 52.49% of the core at the floorplan.
It stays fixed through the later mends of the RTL, whose released-line table and write queues fill the core to 55.09% (RTL of c87556d) at the floorplan, so the floorplan check's utilization item is an open miss.

- The eight data macros stand in one row across the middle, in four quarter slices, q0 and q1 west of the hub and q2 and q3 east.
  A slice is way pair 0's macro with its pins east (R180), a channel of about 16 um, and way pair 1's macro with its pins west (MX), so both read their pins toward the channel and the link.
- Each slice owns the logic in its channel: the write queues, the write-data register, the 2:1 read mux, and north of it the 128 bits of ``link_wdata`` and ``link_rdata`` for its quarter, whose pins lie directly above the slice.
- The hub in the centre holds the four tag macros in two columns, the tag pipeline, the tracker and the snoop engine, with the snoop engine and link control at its north end and the head arbiter at its south end.
- The south band holds the eight skid buffers in port order, port 0 at the west, each under its pins.
- The ring node sits at the west end of the south band, with the ``ring_`` pins on the west edge below the macro row.
- ``clk``, ``rst_n`` and the scan ports are on the east edge.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps that join M6 to M8, and M8 and M9 straps that carry power only, with the block's supply pins on M9.
Signals route on M1 to M7.
For the static drop, each 256x128 macro is taken at 1.2 mW and each 128x64 macro at 0.6 mW.
The block's own limit is 2.5% of the supply on each rail.
The chip's grid above the block has its own share, and the two drops add.

Compact derivative
------------------

The compact derivative is the same block in a smaller outline, laid out after the kit update.
It takes the RTL of the frozen design with ``TRACKER_ENTRIES`` at 24, the 12 macros, the ports with their edges and order, both clocks and modes, and every target of this specification.
Its outline is a goal of its own, a die of at most 33,000 um2, which is 17.9% below release 1.0's 40,186 um2.
It uses the updated kit from synthesis on, so it needs no ECO.
Its settings are in ``flow/compact/``, and it builds into ``build/compact/`` under the database name ``compact``.

Kit and libraries
~~~~~~~~~~~~~~~~~

- Synthesis, scan insertion, the clock tree and every repair leave out the masters that the kit update bans (every xp33 drive and the AOI333 and OAI333 families, 120 masters in all VTs).
  The list is built from the installed kit by ``make kit-update``.
- Placement, repair and the final report use the kit update's RC values (wire capacitance +10% on M1 to M4 and +5% on M5 to M7), and extraction uses its scaled rules at every corner.
- RVT is open to repair, except the cells whose fast-corner arcs differ from their slow-corner ones.
  The kit's fast-corner RVT library of the simple gates (dated 250407, which the 211120 name links to) gives XOR2, XNOR2 and HAxp5 unconditional arcs that their slow-corner views lack, so the flow's timer passes those arcs by at the fast corner (STA-1122) and hold repair would not see them.
  ``scripts/rvt_arc_mismatch.py`` lists such cells from the installed libraries at build time (seven today), and the derivative bars them.
  Release 1.0 bars RVT altogether and reads it only for the clock gate and the port driver.

Outline
~~~~~~~

The updated kit's netlist has 46,584 instances and 7,095.0 um2 of cells as synthesized.
The ban takes the only drive of some functions (OAI322, AOI32 and others exist only as xp33), which synthesis then builds from two gates, so the netlist has 2,564 instances more than the frozen one.
With every flop counted as its scan twin and a buffer for each clock gate and chain, the scan-inserted netlist has 8,253.7 um2 of cells, and with the macros 20,613.1 um2.

A 2:1 die of n rows of 0.27 um has 10n sites of 0.054 um and an area of 0.1458 n\ :sup:`2` um2.
At most 33,000 um2 allows 475 rows, so the die is 475 rows by 4,750 sites, 256.50 by 128.25 um (32,896.1 um2, 18.1% below 1.0).
The core keeps four rows north and south and 40 sites east and west, as in 1.0, so it is 467 rows by 4,670 sites and 2:1 as well.
That is 252.18 by 126.09 um (31,797.4 um2), and the scan-inserted netlist fills 64.83% of it at the floorplan.
The 53% starting utilization of release 1.0 would need a core of 38,893 um2, so the derivative's area goal takes its place, and the floorplan check holds the derivative to this die, this core and 65% within one point.
The macro row needs four slices of 49.44 um and a hub of at least 50 um, which is 247.76 um, so 467 rows (a core of 252.18 um) is also close to the smallest core on which the row fits.

Size
~~~~

The count by unit takes the updated kit's netlist and adds what layout added to release 1.0.
The flops are those of the frozen RTL, unit by unit as in the size section above.
The routed column is the derivative's layout of bb9b5a9 (run record "Compact derivative"), with the synthesized gates that repair removed or remapped counted against its row.

.. list-table::
   :header-rows: 1

   * - part
     - by unit
     - routed, bb9b5a9
     - basis
   * - flops of the seven units
     - 15,788
     - 15,788
     - as in release 1.0 (ingress 3,045, link 3,294, tracker 3,438, merge 2,854, tag pipeline 2,126, pseudo-LRU 384, snoop, registers and ring 647)
   * - logic
     - 30,700
     - 30,686
     - the synthesized gates of the updated kit's netlist, 2,564 more than 1.0's
   * - port buffers
     - 2,700
     - 2,704
     - one for each switching signal port
   * - scan
     - 180
     - 180
     - a test-enable buffer for each group of up to four clock gates of one enable (172 groups of the 562 gates and copies) and a driver for each chain
   * - clock tree
     - 2,150
     - 2,268
     - 1.0's routed tree (2,138); the derivative's has 562 gates and copies, 1,694 buffers and 12 macro clock buffers
   * - hold buffers
     - 5,500
     - 4,880
     - 1.0's routed count (5,541); the derivative's are 3,265 on input-port paths, 761 between registers, 709 on scan paths and 145 at macro inputs
   * - timing repair, net of removed gates
     - 5,150
     - 5,992
     - 1.0's routed count (5,151); the derivative's repair added 6,897 buffers and remapped gates and removed 905 synthesized gates
   * - total
     - 62,200
     - 62,498
     -

The derivative's count misses the requirements' size as the frozen design's does, and the placed-cell check holds it to the same 50,000 within 15%.

Floorplan
~~~~~~~~~

The derivative keeps 1.0's arrangement, because the data flow is unchanged and the row still fits.
The link's 1,024 data pins stand above the slices that read and write them, the engine ports along the south edge feed the skid buffers under them, and the hub between the slices holds the tag macros, the tag pipeline, the tracker and the snoop engine.

- The eight data macros stand in one row centred on the core, from y = 22.15 to 106.15 um, flush with the core's east and west edges.
  Each slice is way pair 0's macro turned R180, a channel of 16 um, and way pair 1's macro mirrored MX, so both face the channel with their read pins at the top.
- The hub is 54.42 um wide, from x = 101.04 to 155.46 um.
  The four tag macros stand in two columns back to back at its centre, ways 0 and 1 facing west (R0) and ways 2 and 3 facing east (MY), which leaves about 17.5 um of rows on each side.
- The columns stand 36 nm west of the centre, so that the tag pins meet the M4 cross tracks and the M5 tracks at the same offsets as in 1.0.
  Their lower edges are at y = 30.528 and 64.128 um, which meet the M4 tracks as 1.0's do (36 nm past a track).
  At the centred place the router left 1,309 markers at the tag pins and could not clear them (run record "Compact derivative").
- The bands north and south of the row are 21.0 um high (27.8 um in 1.0).
  The north band holds each slice's 128 bits of the link data registers under their pins, and the link control and snoop registers above the hub.
  The south band holds the eight skid buffers in port order, the arbiter and the record register at the hub's south end, and the ring node at its west end.
- Halos are 1 um east and west and 2 um north and south of every macro, free of rows.
  Rows in the channels are 14 um wide and get taps.
- Signal wires use M2 to M7, and M1 only inside the cells. The macros block M1 to M4, so the record data reaches the slices and the line data leaves them over M5 to M7 where it crosses a macro.

.. list-table::
   :header-rows: 1

   * - edge
     - length
     - pins
     - layer, mean pitch
   * - north, over each slice
     - 49.44 um (47.44 at the outer slices)
     - 256 (``link_wdata`` and ``link_rdata`` of one quarter, bit by bit)
     - M5, 0.193 um (0.185), 4.0 tracks a pin (3.9 at the outer slices)
   * - north, over the hub
     - 54.42 um
     - 148 (link request, response and tags, snoop request and response)
     - M5, 0.368 um
   * - south
     - 8 x 31.52 um
     - 8 x 178 (one engine port each)
     - M5, 0.177 um
   * - west, below the row
     - 17.07 um
     - 106 (ring)
     - M4, 0.161 um
   * - east, below the row
     - 17.07 um
     - 19 (``clk``, ``rst_n``, scan)
     - M4, 0.90 um

Power and clock
~~~~~~~~~~~~~~~

The grid is 1.0's: M1 and M2 rails, M5 and M6 straps at 5.4 um, sparse M7 straps that join M6 to M8, M8 and M9 straps at 10.8 um, and the supply pins on the M9 straps.
The same power is drawn from 18% less area, so the current density and the static drop rise, most over the hub; scaled from 1.0's 1.34% by the density of the rows they reach 1.9% and, over the hub alone, 2.5%.
The sign-off run measured 1.33% on the routed layout, about 1.0's figure, so this estimate was pessimistic.
``clk`` enters at the east edge below the row, about 128 um east and 52 um south of the core's middle, 180 um by the routing directions (1.0: 140 um to the middle), through the same root buffer, clock gate copies and macro clock taps.

Speed grade
-----------

The speed grade ``1ghz`` is the compact derivative with ``clk`` at 1.0 ns.
It takes the RTL of the frozen design with ``TRACKER_ENTRIES`` at 24, the 12 macros, the ports with their edges and order, the compact outline, the updated kit from synthesis on, both modes and every other target.
Its settings are in ``flow/1ghz/``, which takes the derivative's and changes what is listed below, and it builds into ``build/1ghz/`` under the database name ``1ghz``.
The functional constraints read the period and the link and snoop budgets from the configuration (``CLK_PERIOD``, ``LINK_DELAY`` and ``SNOOP_DELAY`` in ``flow/1ghz/clock.mk`` and in the sign-off configuration), and keep 1111, 555 and 722 ps without them, so releases 1.0 and 1.1 build as before.

Budgets
~~~~~~~

The engine budget is given in ps and stays 445 ps.
The link budget stays half the period and the snoop budget 65% of it, so they become 500 and 650 ps.
``ring_clk`` stays at 10 ns, and the shift mode at 10 ns for both clocks.
The table gives what is left inside the block for an input path before the capturing flop's setup time, after the 33 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside
     - left inside, before setup
   * - engine (``eng_``)
     - 445 ps
     - 1000 - 445 - 33 = 522 ps
   * - link (``link_``)
     - 500 ps
     - 1000 - 500 - 33 = 467 ps
   * - snoop (``snp_``)
     - 650 ps
     - 1000 - 650 - 33 = 317 ps
   * - register to register
     -
     - 1000 - 33 = 967 ps, less skew
   * - ring (``ring_``)
     - 5 ns
     - 10 ns - 5 ns - 33 ps

Every exception whose bound follows the period was checked again at 1.0 ns.
The bounds on ``rst_n`` and on both clock crossings are one ``clk`` period, set from the period variable, and stay valid.
A request from the ring is still held for at least two ``clk`` edges after its synchronized request, and the acknowledge, read data and core-ready flag cross back well inside two ``ring_clk`` edges.

Where the period goes
~~~~~~~~~~~~~~~~~~~~~

We timed release 1.1's routed database (bb9b5a9) at 1.0 ns with ``scripts/period_budget.tcl``, on the flow's extracted wires at SS.
It missed by 54.1 ps (TNS 3.47 ns).
The table splits the worst path of each of the ten worst endpoint groups (a group is one register name without its bit and entry indices).
Logic is the cells' delay including the launching flop's clock-to-output, wire the nets' delay, and derate the 5% share of both that the late derate adds.
Skew is the launching clock's arrival less the capturing clock's, after the reconvergence credit, and for a port path it is the mean arrival, from which the budget counts, less the capturing clock's.
Paths under ``set_max_delay`` (the reset synchronizer and the ring crossing) are left out.

.. list-table::
   :header-rows: 1

   * - endpoint group, from
     - slack
     - outside
     - logic
     - wire
     - of which derate
     - skew
     - setup
   * - tag pipeline ``p3_word``, from ``p2_set``
     - -54.1
     - 0
     - 942.9
     - 20.5
     - 45.9
     - 32.8
     - 24.9
   * - tracker ``u_pulls.entry``, from itself
     - -39.4
     - 0
     - 913.4
     - 36.5
     - 45.2
     - 32.9
     - 23.7
   * - ingress ``rec_data``, from the skid valid bits
     - -39.2
     - 0
     - 893.1
     - 53.5
     - 45.1
     - 31.8
     - 27.7
   * - tracker ``fill_need``, from a data queue's write
     - -37.3
     - 0
     - 917.5
     - 16.5
     - 44.5
     - 37.8
     - 32.4
   * - tag pipeline ``p3_hit``, from ``p2_set``
     - -36.4
     - 0
     - 909.3
     - 26.7
     - 44.6
     - 39.1
     - 28.4
   * - registers ``snoop_count``, from itself
     - -32.5
     - 0
     - 968.9
     - 5.1
     - 46.4
     - 9.1
     - 16.4
   * - tracker ``fill_row``, from a data queue's write
     - -31.8
     - 0
     - 916.2
     - 19.6
     - 44.6
     - 35.8
     - 27.2
   * - tracker ``u_push_requests.entry``, from ``link_req_ready``
     - -24.1
     - 500
     - 419.9
     - 3.6
     - 20.2
     - 50.5
     - 17.1
   * - tracker ``fill_pair``, from a data queue's write
     - -21.5
     - 0
     - 904.0
     - 20.8
     - 44.0
     - 35.9
     - 27.8
   * - link ``read_row``, from the tracker's pulls
     - -17.0
     - 0
     - 934.7
     - 26.1
     - 45.8
     - 6.4
     - 16.8

All times are in ps, and every path also carries the 33 ps of uncertainty.
What each group needs and its fix:

- The nine register-to-register groups (tag pipeline, tracker, ingress arbiter, snoop counter, link read row) are logic, 890 to 970 ps of it, with 5 to 54 ps of wire.
  Release 1.1 opened RVT to repair and met 1.111 ns largely with RVT gates (the ``p3_word`` path has 14 RVT gates of 19).
  They need 20 to 55 ps, which sizing and the threshold-voltage mix give: repair at 1.0 ns puts LVT back on them and SLVT where LVT is not enough.
  Placement is unchanged for all but the ingress group, because their wire is 1 to 6% of the path.
  The ingress group's wire (53.5 ps) runs from the skid registers to the arbiter and grows when the skid registers are held under their pins (see South band), since port 0's and port 7's registers stand 100 to 110 um from the arbiter, so it is timed again on that placement.
- The ``snoop_count`` group is the 32-bit counter's own carry, which sizing shortens as well.
- Skew costs most register paths 32 to 39 ps, because the launching branch reaches its register later than the capturing one after the reconvergence credit.
  The clock tree work below shortens the unshared branches.
- The port group (``u_push_requests`` from ``link_req_ready``) loses 50.5 ps to skew, since the mean arrival from which the budget counts shares no tree with the register: the late derate on the mean and the early derate on the register's branch (5% of 1.1's 339.5 ps each, 34 ps together) are never credited back, and the register stands 17 ps before the mean.
  Its fix is sizing: the ready's fan-out to the request entries and their queue logic (420 ps in 1.1) must give at least 25 ps.
  Every 100 ps of insertion costs these paths another 10 ps, so the speed grade keeps the tree short as well.
- No group needs RTL: the worst needs 54 ps of 943 ps of logic, which is one or two gate levels of upsizing.

Threshold-voltage mix
~~~~~~~~~~~~~~~~~~~~~

Flops stay LVT, and clock buffers are built LVT; the balance after detailed routing (section Clock tree below) moves some of them and some gate copies to RVT or SLVT.
Repair takes LVT first, RVT where a path has slack to spare (hold buffers and leakage), and SLVT only on paths that LVT cannot meet.
SLVT goes to the tag compare and word select, the tracker's address match and the ingress arbiter, the groups above.
The specification holds SLVT to at most 28% of cells; release 1.1 had 1.30%, and we expect under 10%.

Size
~~~~

The count by unit starts from release 1.1's routed count and adds what the shorter period needs.
The routed column is the speed grade's layout of 4341b62 (run record "Speed grade, run 7"), with the synthesized gates that repair removed or remapped (886) counted against the first row.

.. list-table::
   :header-rows: 1

   * - part
     - by unit
     - routed, 4341b62
     - basis
   * - flops, logic, port buffers and scan
     - 49,350
     - 48,469
     - release 1.1's routed count (15,788 + 30,686 + 2,704 + 180); synthesis at 1.0 ns gives the same netlist within 0.1% of area
   * - clock tree
     - 2,300
     - 2,469
     - release 1.1's 2,268; the speed grade's has 562 gates and copies, 1,883 buffers, 12 macro clock buffers and 12 taps
   * - hold buffers
     - 4,900
     - 6,026
     - release 1.1's 4,880; a shorter tree needs fewer, upsized input paths need more
   * - timing repair
     - 6,900
     - 7,156
     - release 1.1's 5,992 net of removed gates, plus about 900 buffers and cloned gates on the paths above (upsizing changes no count)
   * - total
     - 63,450
     - 64,120
     -

The speed grade's count misses the requirements' size as well, and the placed-cell check holds it to the same 50,000 within 15%.

Floorplan
~~~~~~~~~

The speed grade keeps the derivative's outline, macros, hub, pins and grid, with these changes.

- Every macro whose M4 obstruction leaves the gap between its signal pins and its supply pins open (the four tag macros) stands with an M4 cross track 1 nm outside its pin edge and the M5 tracks as far from its pins as that allows.
  With the platform's tracks (M4 cross tracks 9 nm past a multiple of 36 nm, M5 tracks 12 nm past a multiple of 48 nm, together repeating every 144 nm) that puts a pin edge facing west (ways 0 and 1) 118 nm past a multiple of 144 nm and one facing east (ways 2 and 3) 44 nm past one.
  The M5 tracks then lie 10 and 16 nm outside the edge, and 14 and 8 nm beyond the 24 nm pins.
  Where an M5 track crosses a pin 2 to 10 nm inside its outer edge, the router drops a via onto the pin there, and the via's M4 pad (23 nm either side of the track) overhangs the pin to within 24 nm of the supply pins 48 nm inside the edge, which breaks M4 spacing.
  The data macros' M4 obstruction covers that gap, so their phase is free, and the outer ones stay flush with the core's edges.
  The macro script reads the tracks and the macros' pins, supply pins and obstructions by query, moves each open macro from the place of the shared script (whose edges already meet an M4 cross track) to the nearest such phase, and prints every macro's offsets.
  On the layout the west edges stand at x = 119.782 um and the east edges at x = 136.700 um, 36 nm west and 72 nm east of the shared script's places.
  This replaces the derivative's fixed 36 nm shift of both columns, which gives the same west phase and an east phase with the nearest M5 track 20 nm inside the edge (4 nm past the pin), also clean; the speed grade derives both from the rule and keeps the widest clearance.
- Each engine port's skid registers are held under that port's pins, and the macro row stands 4.32 um north of the core's centre (see South band).

Port paths
~~~~~~~~~~

At 650 ps the snoop inputs leave 317 ps, and the first full sign-off of release 1.0 already found its worst setup path on ``snp_rsp_ready`` into ``u_snoop.snp_rsp_id[6]`` through a hold buffer.
Setup and hold bind on the same port paths, because both count from the mean clock arrival, which shares no branch with the capturing register.
At SS the late derate on the mean and the early derate on the register's branch cost a path about 10% of the insertion M in setup (40 ps at 400 ps).
At FF an input path needs a minimum delay of 0.1 M_FF + 8 ps of uncertainty + the register's lateness against the mean + the flop's hold time, about 45 ps at M_FF = 240 ps with a register 12 ps late, and hold buffers fill what the port buffer and logic do not.
A buffer that adds 20 ps at FF adds about 40 ps at SS, so that hold delay costs up to 90 ps of the setup window.
The port paths meet both as follows:

- Each port register stands at its port: the skid registers under their engine port's pins, and the snoop and link registers in the north band above the hub, under the hub's pins.
  A port path then has one port buffer, a short wire and its own logic.
- The valid and ready inputs fan out widely: ``snp_req_valid`` to 135 endpoints (the pinned line and its id among them), ``snp_rsp_ready`` to 71 (the snoop answer queue, its count and credit, and the response registers) and ``link_req_ready`` to 386 (the request queue and the tracker's request entries).
  Repair sizes the fan-out tree from the port first, and a register that still needs hold delay gets it on its own branch after the fan-out.
  That branch's setup then carries the hold delay: on the speed grade's first layout the worst snoop path, ``snp_req_valid`` into ``u_snoop.pin_line[2][0]``, has two HB1xp67 (88 ps at SS) after 79 ps of fan-out logic.
- The port registers' clock arrivals stay within sign-off's band of 5% of the period around the mean (50 ps at 1.0 ns), and the project's own clock report holds them within 20 ps.
- A shorter tree takes the derate share down on both sides (see below).

At 1.0 ns the snoop input path then has 317 ps less about 57 ps of clock offset and derate and 27 ps of setup, so about 233 ps for its buffer, logic and hold delay, which covers the 90 ps of hold delay above.

South band
~~~~~~~~~~

Release 1.1's global route ended with 178 gcell edges over capacity, the tightest at the south band's middle (x = 109 um, y = 11 um), where the middle ports meet the arbiter (205 on the run record's run 4).
The speed grade's first layout had 36, all horizontal, under engine ports 3 and 4.
The placer had pulled the skid registers of ports 2 to 6 up to 60 um toward the arbiter at the hub (port 2's pins span x = 65 to 97 um, its registers 69 to 155 um), so their pin wires ran along the south edge.
Every port's 176 bits must still reach the arbiter, and in a band of 21 um they cross the middle ports' area on the same horizontal tracks.

The speed grade fixes both:

- Each engine port's skid registers, clock gates and port buffers stand in an exclusive region under the port's own pins, 14 um high from the core's edge.
  Other cells (hold and repair buffers, gate copies, the arbiter) stand above it.
- The macro row stands 4.32 um north of the core's centre (two steps of 2.16 um, the common multiple of the row height and the M2 to M6 track pitches), so the south band is 25.4 um high and the north band 16.7 um.
  The north band holds the link data registers under their pins and needs less height than the south band's crossing wires.

On their own, the regions moved the overflow into the middle ports' regions (72 edges with 8 um regions, 69 with 14 um), and the taller band let the placer pull the registers away again (140 edges).
Together they leave 21 edges, none at the south edge, each with free tracks on another layer.

IR drop and power
~~~~~~~~~~~~~~~~~

Power scales with the clock rate, so the 64.8 mW of release 1.1 becomes about 72 mW at 1.0 ns before upsizing, and the static drop, 1.33% in release 1.1, about 1.5%.
The grid is unchanged, and the limit is 2.5%.

Clock tree
~~~~~~~~~~

Release 1.1's extracted tree has 43.1 ps of skew and 20.4 ps of port skew at SS by sign-off's measure (41.3 and 19.8 ps by the project's clock report), against the 20 ps bound of the section Clock tree.
We traced it register by register (``make compact-clock-sink-trace``).
The 300 latest registers are gated flops of the west slice's channel, 278 of them under one upper net of the tree.
After the builder had balanced the tree, the macro clock script hung four of the 12 macro clock buffers on that net, each at its macro's clock pin, so the net carried 240 um of wire to eight loads and its edge slowed to 87 ps.
The stage below it took 65 ps against 34 ps on the earliest branches, which is the 30 ps between them.
The builder's own estimate, before the macro buffers, had 14 ps of skew, and the router's layers were not the cause (the late branch's upper nets are 96% on M5 to M7, the early ones' 95%).

The speed grade's first layout, with the derivative's settings at 1.0 ns, had 399.0 ps of mean insertion at SS and 32.7 ps between its earliest and latest register.
The derivative's settings fix that cause for the speed grade and the derivative alike, and release 1.1 keeps its tree: each macro clock buffer is driven by a tap buffer (BUFx8) placed beside the driver of the tree net that the lead calls for, so that net carries one input nearby.
We also tried a trunk built by script from the floorplan, with the builder below 15 taps in the hub and the bands and every gate copy and plain flop group driving its leaves through a level of its own (run record "Speed grade").
It took the tree from 9 levels to 5 to 7 and removed the fanout-1 padding, but its taps could not be balanced on the estimated wires that the builder sees, and it left 53 ps of skew, so the speed grade does not use it.

The section Clock tree bounds skew at 20 ps so that the port registers stay near the mean arrival, from which the port budgets count.
For the speed grade the project's clock report holds the port registers within 20 ps of the mean at every corner, as before, and the spread of all registers within 25 ps.
The extracted upper levels come out 11 to 21 ps faster than the builder estimates them, and differently on different branches, so a tree balanced to 20 ps on the builder's estimate spreads over 21 to 25 ps once extracted; every register-to-register path carries its own skew in sign-off's timing.
After detailed routing, the derivative's flow, and so the speed grade's, therefore balances the tree on extracted arrivals: a buffer or gate copy above the earliest registers moves from LVT to RVT, one above the latest from LVT to SLVT, a cell at a time, while its registers stay inside the spread.
The flavours share footprint and pins, so no wire changes.
The flow stops at 16 ps for the derivative and the spare base, under the 20 ps of the section Clock tree, and at 21 ps for the speed grade, whose clock report allows 25 ps.

Spare cells
-----------

The configuration ``1ghz_spare`` is the speed grade with clusters of spare cells, so that a late functional fix can be made in metal alone.
It keeps the speed grade's RTL, settings, outline, pins, macros, kit update, 1.0 ns clock and limits.
Its settings are in ``flow/1ghz_spare/``, which takes the speed grade's and adds the spare stage, and it builds into ``build/1ghz_spare/`` under the database name ``1ghz_spare``.

Count and mix
~~~~~~~~~~~~~

We plan 40 clusters of 15 spare cells and one tie cell each, 640 instances, 1.0% of the speed grade's 63,450 cells counted by unit.
A first fix after tape-out is usually a few register bits with their next-state logic, about 10 to 25 gates, and 1% leaves room for two or three such fixes in one region.
The spares add 640 cells to the speed grade's count.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - use
   * - ``inv``
     - INVx2
     - 3
     - polarity, and the select of a multiplexer
   * - ``buf``
     - BUFx2
     - 1
     - a long leg or a hold delay
   * - ``nand``
     - NAND2x1
     - 3
     - and, or with inverted inputs
   * - ``nor``
     - NOR2x1
     - 3
     - or, and with inverted inputs
   * - ``aoi21_``, ``oai21_``
     - AOI21x1, OAI21x1
     - 1 each
     - and-or logic and register enables
   * - ``aoi22_``
     - AOI22x1
     - 2
     - a two-input multiplexer with an inverter, since the kit has no MUX2
   * - ``dff``
     - DFFHQNx1
     - 1
     - a new state bit
   * - tie cell
     - TIELOx1
     - 1
     - holds every spare input low

Every spare is LVT at x1 or x2, as the speed grade's logic is, so that a path through a spare closes at 1.0 ns.
None is an xp33 drive or an AOI333 or OAI333, which the kit update bans.

Placement
~~~~~~~~~

The spares are placed after global placement by ``flow/1ghz_spare/spare_cells.tcl``, so that the clusters can follow the placed logic, and detailed placement legalizes them with the rest.
Ten clusters sit at the registers of the control units, found by k-means over each unit's registers: two at the registers (``u_regs``), four at the tracker, two at the snoop engine and two at the ingress arbiter (``u_ingress`` outside its skid buffers).
The other 30 are spread over the free core, each at the free point farthest from every cluster placed before it, which keeps the largest distance to a spare near its least.
A cluster keeps 3 um from every macro and placement region, so the engine ports' skid regions stay clear, and stays out of every gap between two macros narrower than 20 um and 10 um beyond its ends.
The gaps are the slice channels and the channels beside the tag macros, whose pin routes pinch there.

The spare check measures, over the core outside the macros on a 2 um grid, the largest distance to the nearest spare of each kind.
It is 58 to 60 um, at mid-height of the 16 um slice channels, where the merge data path lies and which no cluster may enter.
We hold it to 62 um, that floor with 2 um for legalization, and the check also counts the 40 clusters, since a lost cluster moves the largest distance by only a micron or two.
A path of four x1 spares wired 60 um out and back takes about 140 ps more at SS than one beside its registers (an estimate from the wire capacitance alone), so a fix there needs that much slack, or the x2 inverters and buffers on the long legs.

Ties, clocks and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cluster's 31 spare inputs (the flop's data input among them) hang on its one tie cell, within about 5 um.
The resizer reports the 40 tie outputs as holding too many pins (RSZ-9918) and leaves them, since the tie nets are dont_touch.

The spare flops are clocked, on the tree like any register, with their data input tied.
A fix that uses one then needs no clock wire, and the builder balances it with the rest.
The 40 clock pins add about 10 uW (their pin capacitance at 1 GHz, an estimate), and the balanced base's registers spread over 14.9 ps at SS and 17.4 ps at FF.
A tied clock would cost nothing, but the flop would be an unclocked register until used, and a fix would have to reach a clock leaf in metal.
The spare flops are plain flops, inserted after the chains are stitched, so they stand on no scan chain, and a bit that a fix puts on one is not reached by scan.
Stitching one into a chain in metal would change that chain's length and order, which the scan check and the test patterns hold.

Spare gates, tie cells and tie nets are dont_touch from their insertion, so repair, the tree builder and hold repair neither size, buffer nor remove them, and filler only fills the sites between them.
The flops are left free until the tree is built, since the builder must move their clock pins to its leaves (a dont_touch flop stops it with ODB-0370), and are dont_touch from then on (``flow/1ghz_spare/spare_flops.tcl``).
Without that, repair after the tree swapped all 40 for the RVT flop.
Detailed placement moves spares by up to a few microns, like any cell.

Halt on error
-------------

Release 1.3 adds CTRL bit 2, halt on error, as a metal-only change on the spare base, in the configuration ``1ghz_meco`` (the Interface document, section Halt on error).
The RTL change is ``eco/halt_on_error/rtl.patch``, which make applies to a copy of the RTL in ``build/1ghz_meco/``, so that every other configuration builds from the RTL as it is.
The bit is a new register, ``u_regs.halt_on_error``, and the enable's next state takes one more term: it is written 0 in every cycle in which the bit and ``err_valid`` are both 1.
CTRL reads the bit back at bit 2.

The change is made by a scripted stage on the spare base's routed database (``make meco``):

- The patched RTL is synthesized twice: as the speed grade is, for the equivalence checks, and with only the spare cells' masters, as the patch.
- ``eco/spare_patch.py`` simulates both netlists on random register and port values, finds the registers whose next state differs (``u_regs.enable``, ``u_regs.reg_rdata[2]``) or that are new (``u_regs.halt_on_error``), and takes their fan-in cones from the patch back to nets that the base already has.
- Each cone gate goes onto the nearest free spare of its master, and the new register onto the spare flop nearest the enable register.
- ``eco/halt_on_error/meco.tcl`` removes the spares' tie connections, makes the connections, and routes the nets whose pins changed, with new wires kept to M2 to M4.

No instance is added, removed, moved or resized, and no fill changes.
The sign-off configuration's frozen check proves it, and lists the metal layers that keep every wire.

Protocol models
---------------

The line protocol is model-checked in Murphi by ``make model``, outside CI.
The message model has one line, two records over every choice of quarter, two snoops, two push entries, a flush and the host, with every reordering that the link rules allow, and an unexpected message is an error.
The pipeline model runs P0 to P5 cycle by cycle over one set of two ways, with the tag table and its write edge, the GO write queues, the tracker with its free push-entry flag, the bypasses, the replay queue, the eviction of the pseudo-LRU owned line, the released-line table, and a fill racing a record on one quarter.
It is checked in three configurations of one source.
The first has two lines, two snoops and two push entries.
The second, the released-line configuration, has three lines and no snoops, so that the set fills, an owned line is evicted part-filled, and another line takes its way.
The third is the released-line configuration with one push entry, because with two entries no push ever waits for one at this size.
All three follow the RTL's push-entry rules:

- the tracker flags a free push entry a cycle ahead, so one entry is handed out a cycle, and an entry released at its write data can be handed out from the cycle after next;
- an eviction or the fourth record of an owned line starts a push only while an entry is flagged, and the record replays otherwise;
- a GO write that starts a push waits while no entry is flagged or P3 takes the flagged one.

The model's table has two entries and follows the RTL's rules.
P3 keeps a line when an allocation takes a released way with record bits.
The record in P2 is looked up, and its match and bits are held for P3, corrected for the free and the move of that cycle.
An allocation takes its line's bits back and frees the entry, and the oldest entry drops out only when every entry stays valid.
Operations of other sets stand in the P3 slots that the set leaves empty, where they keep lines of their own or take them back, so that the set's kept line moves down and drops out.
With three lines in two ways, at most one line of the set is kept at a time, so two entries are enough for it to move behind another set's line and drop out.
With four records, a kept line of the set comes back only into a released way, so the line kept in the same cycle always overwrites its entry, and a take that frees an entry alone is reached only for other sets' lines.

Both models check ownership (never two owners, no write to a line the engine does not own except bogus data), data (host memory ends with every record, and snoop data holds every record merged before the snoop), order (the later record to a quarter wins) and deadlock (everything drains once the sources stop).
The pipeline model also checks the record count in every state:

- the record bits held for a line, in its way as P2 would see it with the tracker entries or else in its table entry, equal the quarters of the records merged into it since its last push with all four bits or since its count dropped out of a full table;
- a line whose count is complete has an ownership entry, whose GO tag write pushes it;
- the table holds no line twice, no line that a way holds, and no empty or complete count;
- a count drops out only in a cycle in which every entry stays valid.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - run time (4 threads)
   * - message
     - 78,396
     - 1 s
   * - pipeline, two lines
     - 1,079,653
     - 150 s
   * - pipeline, released lines
     - 207,412
     - 29 s
   * - pipeline, released lines, one push entry
     - 213,195
     - 30 s

Most of each pipeline run is the liveness check, which runs on one thread.
With one snoop, the released-line configuration reached 2,790,256 states and passed in 508 s, past the five minutes that a model may take, so ``make model`` runs it without snoops.

The models settled these rules, which the RTL follows.

- P5 holds every tag word written on the previous edge, one for each way, whether P4 or a GO wrote it.
  With only P4's word held, a GO write that landed on the edge of a record's tag read left the line pending for good.
- A queued GO write is taken only in a cycle in which P3 does not write its way.
  Without this, a GO to a full line landed in the cycle P3 took the line for another record, and two DirtyEvicts went out.
- P3 cancels every queued GO write to a way that it writes and takes over its effect.
- The choice between owned and pushing at a GO is made from the entry when its tag write lands, not when the GO is accepted.
- Bypasses rank from oldest to newest: the macro read, P5, P4, live tracker entries, the GO write that lands in this cycle with the push entry it takes, and the word that P3 writes in this cycle with the push entry it takes.
- A record to a line with a live ownership entry sets the fill-mask bit even after the GO, and an ownership entry is released only after its fill has been written.
- A released line keeps its record bits unless all four are set, in which case they are cleared.
- A push writes its line's final tag word, invalid with the record bits that a released line keeps, when it starts. Its entry shows the line as pushing and is released at the data transfer, snooped or not.
- Whether write-pull data is bogus is fixed when it is first offered on ``link_wdata``. A snoop after that is answered with its own data after the push data.
- A flush also waits until the replay queue is empty.

The released-line runs found no fault in the table's rules or the push-entry rules.

The models leave out the following, which the testbench covers instead: the ring, the registers and resets, the way counter (a new line takes the lowest-numbered way without record bits) and the set index, snoops in the released-line configuration, the lines of other sets beyond their table entries, the write queues of the data macros (taken as writes in decision order, so the order of line reads and fills at the queues is not checked), back-pressure on the link and snoop channels, the snoop conflict-check stage and pin flops, and the latency bounds.
The pipeline model finds a free ownership entry at every allocation, where the RTL flags one a cycle ahead and replays the record while none is flagged.
Its GO writes differ from the RTL's in two ways: a GO write also waits while P4 writes its way and while the operation in P3 hits its way without writing it, and each way can take one in a cycle, where the RTL takes one in all.
The write queues were left out because they add three entries to each data macro of the way pair, and the two-line configuration already takes about half of its five minutes.
Each counterexample is a directed testbench case in tests/cases.
