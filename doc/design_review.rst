Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time later on the same terms.
Each row gives the failing case they showed, its severity, the fix or the reason for none, and the test or run that covers it.
Rows R1 to R10 come from the first review and S1 to S6 from the second.
Rows C1 to C10 come from the review of the compact derivative's plan (specification, section Compact derivative), which had only the requirements and that plan.
Rows G1 to G8 come from the review of the speed grade's plan (specification, section Speed grade), on the same terms.
Rows M1 to M13 come from the review of four later changes on the same terms: the released-line table, the snoop read credit, the readies masked by the synchronized reset, and the three-entry write queues.
Rows D1 to D7 come from the review of the push released at its write data, on the same terms; the reviewer had the documents only, and each row's state says what the RTL was found to do.
Rows Q1 to Q5 come from the review of the request order at short RdOwn round trips, on the same terms.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each line needs four head slots for its records plus one for its GO and one for its write pull, so one operation a cycle caps the rate at 4/6 of a record a cycle.
     - high
     - Responses take no head slot. They write tag words from their tracker entry through the way's write port when P4 writes another way, or later from a queue.
     - workload run (``records_per_cycle``); pipeline model
   * - R2
     - The tag read in P1 is sampled on the edge where the write of the operation three ahead lands, and the macro returns the old word, so two records of one line three slots apart both miss and the line is allocated twice.
     - high
     - P5 holds the last written word, and P2 bypasses from P3, P4, P5 and the response writes for tags, record bits and replacement state.
     - pipeline model; directed case R2
   * - R3
     - A snoop burst holds a GO back at the head, and a later snoop to that line answers RspIHitI while the GO waits, so the engine later pushes over the new owner's data.
     - high
     - A GO takes no head slot and marks its tracker entry from the next cycle, and P3 takes a marked entry as owned.
     - message model; directed case R3
   * - R4
     - Four records reach a line while it is pending, and the GO then finds nothing left to start the push.
     - high
     - A GO that finds four record bits moves the line straight to pushing.
     - message model; directed case R4
   * - R5
     - Eight push entries give 0.32 records a cycle when the host answers both requests in 100 cycles.
     - high
     - N push entries beside the N ownership entries.
     - workload run at the round-trip bound
   * - R6
     - A register write that arrives during a core reset or the tag clear executes on reset state, or a second request is lost.
     - high
     - A synchronized core-ready flag makes the ring node answer NOT_READY, also for a request in flight when the core reset asserts.
     - reset runs; directed case R6
   * - R7
     - Eight queues 1 MiB apart share bits 19:6 under a two-group hash, so all live lines fall in one set.
     - medium
     - Every tag bit is folded into the set index (replaced by S5's index).
     - workload and spacing runs
   * - R8
     - The macro row leaves no room for halos, and the ring node sits on a macro.
     - high
     - The hub takes what is left, about 60 um, and the ring node moves to the south band. The freeze check confirms the row fits.
     - floorplan check in CI; first placement
   * - R9
     - The size counted synthesized cells, while the requirement counts placed cells, and hold buffers at 1,680 macro inputs and the clock tree add about 8,000.
     - medium
     - Cells are counted at the first synthesis and placement, and ``TRACKER_ENTRIES`` is set from the placed count. The macros' clock pins are hung early on the tree to cover most of their hold.
     - cell counts in runs/
   * - R10
     - Most xp33 cells have no replacement of the same width, so the ECO grows cells and moves neighbours.
     - medium
     - The frozen design uses the kit as installed, with the xp33 drives and the AOI333 and OAI333 families open to synthesis and repair. The routed frozen design holds 21,665 banned instances (8,495 OAI22xp33, 5,631 INVxp33, 2,452 OAI322xp33 and 24 other types, none of them AOI333 or OAI333), and 5,745 of them have no free site beside them. The ECO replaces them with the other cells locked and legalizes only what must move.
     - banned-instance report with free sites on the routed frozen design; the ECO's banned-instance and placement measures
   * - S1
     - A GO tag write queued behind P4 lands after a snoop has invalidated the line and restores ownership that the host has taken back.
     - high
     - The response queue holds the tracker entry's number, and the word is formed when the write lands. P3 updates or cancels the entry when it changes the line.
     - pipeline model; directed case
   * - S2
     - A line snooped part-filled loses its record bits, never counts to four and is never pushed.
     - high
     - The record bits survive a snoop (released line), and the fill mask lives in the ownership entry.
     - message model; directed case
   * - S3
     - The link rules did not say whether a stalled transfer had arrived, so a GO accepted before its data, or a snoop accepted before a stalled GO, breaks ownership.
     - high
     - Both rules are stated as completed handshakes, and the engine also keeps a data-received flag.
     - message model; directed case with ``link_rdata_ready`` low
   * - S4
     - Lines that all choose way 0 starve the response tag writes of that way, and the rate falls toward 4/6.
     - high
     - Invalid ways are chosen by a global counter that advances on each allocation.
     - workload run
   * - S5
     - The seven-bit fold puts eight queues 1 MiB apart on eight sets, and the rate drops to 0.67.
     - high
     - Index bits 2:0 are address bits 8:6, and the tag is folded in groups of four onto index bits 6:3 only.
     - spacing run at every power of two from 2^9 to 2^40
   * - S6
     - The ring has no ready, so a node in reset or busy with a request cannot refuse the next one.
     - high
     - ``ring_in_ready`` and ``ring_out_ready`` are added, and the node holds ready low while in reset or busy.
     - ring reset run; directed case
   * - C1
     - The hub is 54.42 um wide, and each strip beside the tag columns is 16.85 um, so the hub has about 5,300 um2 of rows for logic that needs about 4,050 um2 (76% before layout, 85% after), where 1.0 had 41%.
     - high
     - No change to the floorplan. The placer moves part of the hub's logic into the bands above and below it: the routed layout fills the hub's strips to 63% and the bands to 53% (north) and 61% (south), and routes with no marker.
     - routed layout of the derivative, cell area by region (run record "Compact derivative")
   * - C2
     - The hub is 27.00 um narrower, half an M5 pitch off a whole number, so the pins of the q2 and q3 data macros lie 20 nm off the nearest M5 track, where no data macro in 1.0 was more than 16 nm off.
     - medium
     - No change. The router reaches these pins without a marker on every layout of the derivative. The tag macros' y position is now stated; it meets the M4 tracks as in 1.0.
     - routed layouts of the derivative (run record "Compact derivative"); sign-off routing
   * - C3
     - The south band is 21.07 um high, so at the hub's edges it has about 540 horizontal tracks after the router's reduction, against at least 695 nets from the skid buffers of ports 0 to 3 and the record bus back to the west slices.
     - medium
     - No change. Global routing shows its only overflow there (205 gcell edges in the south band between x = 96 and 160 um, each with free tracks on another layer), and detailed routing clears it.
     - congestion report of the routed layout (run record "Compact derivative"); sign-off routing
   * - C4
     - The plan bars RVT XOR2 and XNOR2 for a second fast-corner library, but the kit has one (the 211120 name links to the 250407 file), and HAxp5 has the same extra arcs, so repair can still pick it.
     - medium
     - The reason is corrected, and the list is made from the installed libraries by ``scripts/rvt_arc_mismatch.py``: every RVT cell whose fast-corner arcs differ from its slow-corner arcs (seven cells).
     - the script's list in each build of the derivative; sign-off slack at FF
   * - C5
     - The same power on 18% less area raises the current density by 1.22 over the die, 1.40 over the rows and 1.85 over the hub, which scales 1.0's 1.34% of static drop to 1.9% and, over the hub, 2.5%.
     - medium
     - The plan states the estimate, and the grid stays as in 1.0 unless sign-off's drop analysis on the routed derivative reads above the limit. It read 1.33% (9.3 mV), the same as 1.0's, so the scaling overstated the drop.
     - sign-off ir in the derivative's whole run (run record "Compact derivative")
   * - C6
     - Over the outer slices 256 pins share 47.44 um, 3.86 M5 tracks a pin, not four.
     - low
     - The pin table gives 3.9 tracks a pin there.
     - floorplan check (pins)
   * - C7
     - The plan says signals route on M2 to M7 where the requirements say M1 to M7, and calls the grid 1.0's while listing M7 straps that 1.0's power section leaves out.
     - low
     - Both sections now say that signal wires use M2 to M7 and M1 only inside cells, and that sparse M7 straps join M6 to M8.
     - floorplan check (routing layers); sign-off grid
   * - C8
     - The plan does not state what the derivative's floorplan check holds it to, and the 53% start of the requirements cannot be met within 33,000 um2.
     - low
     - The plan states the die, the core and 65% within one point, and that the area goal takes the place of the 53% start.
     - floorplan check in CI (derivative)
   * - C9
     - The scan row's basis (a buffer for each clock gate and each four copies, and a driver for each chain) gives 222, not 180.
     - low
     - The basis is corrected: one test-enable buffer for each group of up to four gates of one enable (172) and eight chain drivers.
     - routed cell counts (run record "Compact derivative")
   * - C10
     - The clock port lies below the macro row, so it is about 172 um from the core's middle by the routing directions, not 128 (180 um on the layout).
     - low
     - The distance is corrected. The tree's insertion is measured on the routed derivative.
     - clock report of the derivative
   * - G1
     - The plan put the west tag column 36 nm west of the centred place and the east column 72 nm east of it. Mirrored columns back to back then put the east pin edge 98 nm past a multiple of 144 nm, with an M5 track 2 nm inside the pin, the case that left 1,309 markers in the derivative.
     - high
     - The offsets were stated against the wrong origin: the shared macro script already puts each edge next to an M4 cross track, and the speed grade's script moves each open macro from there by query to the phase with the widest M5 clearance. The specification now gives the rule, the measured edges (x = 119.782 and 136.700 um, 118 and 44 nm past a multiple of 144 nm) and the reason.
     - the macro script's printed phases; 0 router markers at the tag pins in the speed grade's layouts (run record "Speed grade")
   * - G2
     - ``link_req_ready`` into ``u_push_requests.entry`` misses by 24.1 ps on release 1.1's tree, and at 10 ps per 100 ps of insertion a shorter tree alone would have to come down to about 100 ps.
     - medium
     - The fix of that group is sizing of the ready's fan-out and the request logic (372 ps of logic on the speed grade's first layout, against 420 ps), and the skew column is now counted against 1.1's 339.5 ps tree.
     - period split of the speed grade's layouts (run record "Speed grade")
   * - G3
     - A trunk "on M7" cannot carry the east-west legs from the clock port to the hub and the bands, because M7 runs north-south.
     - medium
     - The trunk's east-west legs use M6 and its north-south legs M7.
     - clock trunk trial (run record "Speed grade")
   * - G4
     - "Placement is unchanged" does not hold for the ingress group once the skid registers are held under their pins, since ports 0 and 7 then stand 100 to 110 um from the arbiter.
     - low
     - The ingress group is timed again on each placement with the registers held.
     - period split of the skid-region runs (run record "Speed grade")
   * - G5
     - The input-port hold figure (24 ps at FF) leaves out the 8 ps of hold uncertainty, the register's lateness against the mean and the hold time, about 45 ps in all, which costs up to 90 ps of setup at SS.
     - low
     - The specification states the need as 0.1 M_FF + 8 ps + lateness + hold time and sizes the snoop window with it.
     - sign-off hold at FF; worst snoop path of the speed grade's layouts
   * - G6
     - The sign-off band for port registers was given three ways.
     - low
     - Sign-off holds them within 5% of the period of the mean (its clocks check read "at most 0.05555 ns" at 1.111 ns), so 50 ps at 1.0 ns, and the project's clock report within 20 ps.
     - sign-off clocks; ``make 1ghz-clock-report``
   * - G7
     - The core-ready figure of 14 ``ring_clk`` cycles is 12.8 at 1.0 ns.
     - low
     - Both figures are given; either covers the ring's two-flop synchronizer.
     - reset tests of the bench (unchanged)
   * - G8
     - The compact die is 32,896.1 um2, not 32,895.1 um2.
     - low
     - Corrected.
     - sign-off goals (``die_area_um2`` = 32,896.1)
   * - M1
     - A line resumed with four record bits is pushed at its GO while its fill waits behind a record stream, and its line read, let in ahead of the fill, sends another line's old quarter.
     - high
     - No fault in the design: the GO tag write that starts the push, and every view that takes the line as owned, wait until the fill is queued, so a push reads after its fill. The specification said the line was owned from the GO and now names the fill.
     - ``go_behind_fill`` case of the bench; released-line runs of the directed bench
   * - M2
     - Seventeen part-filled lines lose their ways to other lines, the oldest count is dropped, and that line's fourth record brings no DirtyEvict.
     - high
     - No bounded table keeps every count, and stalling instead can deadlock. The interface states the limit of 16 and its outcome, and the specification sizes the table from the workloads. The reviewer's counter of drops is not added.
     - open item in the README; ways runs over 2,000 seeds (specification, Released-line table)
   * - M3
     - With the queue at three entries and a record every cycle, a fill is queued in its eleventh cycle, not its tenth.
     - medium
     - The bound is 11 + 2R cycles outside reset and the tag clear (4 + 5 + 2), with one fill test in both sections.
     - none beyond the locked bench's 64-cycle check
   * - M4
     - A snoop sent just after a GO waits in the pin register for the held-off fill and is answered after about 17 cycles.
     - medium
     - The snoop bound's conditions now include that no fill of the line waits to be queued.
     - snoop runs of the bench (uncontended 7 cycles)
   * - M5
     - A line read refused for three cycles offers its data nine cycles after the GO_WritePull, so the engine's parts of the round trips leave out write-queue waits.
     - medium
     - Mended. A push writes its final tag word when it starts and its entry goes with the write data, so the sweep's rows near the RdOwn bound all give one record a cycle. At RdOwn round trips of 20 to 29 cycles, where DirtyEvicts waited behind RdOwns and push entries were held past 4N, a DirtyEvict that has waited a cycle now goes first while at least 12 ownership entries are free, and all 1,890 phases of the sweep give one record a cycle.
     - directed bench, ``make rate-sweep``
   * - M6
     - With a full table, a free and an insert in one cycle drop a count, and a held match that ignores the shift frees another line's entry.
     - medium
     - The entry freed in the same cycle counts as free, and the held match moves with the entries and is cleared when its entry drops out; the specification now says so.
     - released-line runs of the directed bench; ways runs
   * - M7
     - A free in a cycle without an insert leaves the entry valid, because its clock gate is closed.
     - medium
     - No fault: only the line and bits are gated, and the valid bits are plain flops; the specification now says so.
     - ways runs
   * - M8
     - The table and the queues add about 1,700 flops to RTL that every configuration said it kept.
     - medium
     - Every configuration carries the mended RTL; the README and the size sections give the new counts.
     - placed-cell check (a listed miss)
   * - M9
     - The pipeline model has two lines in two ways and writes data in decision order, so it reaches neither the table nor the order of reads and fills.
     - medium
     - The table is modelled. The pipeline model's released-line configuration has three lines in two ways, the eviction and a two-entry table under the RTL's rules, with other sets' operations in empty P3 slots, and it runs with two push entries and with one, so that pushes also wait for an entry. Every configuration follows the push rule and checks every line's record count in every state, and none found a fault. The order of reads and fills stays open, because the write queues do not fit the model's time, so the model still takes data writes in decision order.
     - ``make model`` (released-line configuration, two push entries and one); ``go_behind_fill`` and ``pair_reads`` cases of the bench
   * - M10
     - Eight snoop lines wait for a stalled ``link_wdata`` while snoops are still taken, not four.
     - low
     - The interface counts the reads not yet issued, and up to eight lines waiting for ``link_wdata``.
     - ``snoop_reads`` run of the directed bench
   * - M11
     - A host that waits for a snoop to be accepted before it raises ``link_wdata_ready`` deadlocks.
     - low
     - The host rule names it.
     - none needed
   * - M12
     - The path from the reset synchronizer through the mask to ``snp_req_ready`` has about 120 ps at 1.0 ns.
     - low
     - Timed at sign-off on each layout.
     - sign-off slack of each configuration
   * - M13
     - The record bits were said to count from the last push, which contradicts the eviction rule, and a snoop was said to push.
     - low
     - Reworded: since the last push with all four, and a snoop takes the line with RspIFwdM.
     - none needed
   * - D1
     - The operation in P2 behind a push start, or behind a GO write that starts a push, was not said to see the push entry, so it could take the way of a line whose stored word is already invalid, or answer a snoop RspIHitI.
     - high
     - No fault in the RTL: P2's bypass takes the push entry from P3's decision and from the GO write that lands in that cycle, and the GO write's state ranks above the ownership entry it releases. The specification's Pipeline section and the models' bypass rule now say so.
     - pipeline model (bypasses, eviction and push-entry runs); locked bench
   * - D2
     - A snoop working from a view a cycle old can mark a push entry that was released at its write data, and the mark could stay on the entry's next push.
     - medium
     - No fault in the RTL: every push-entry allocation clears the mark. Stated in the Pipeline section.
     - reading of the RTL only; no directed case reuses an entry two cycles after a late mark
   * - D3
     - The specification had no Flush section, and a flush that ended on the tag words would end while push data is still outstanding, because a pushing line's word is now invalid.
     - medium
     - The RTL ends a flush on the tracker entries (no ownership or push entry live, no operation in P1 to P3). A Flush section now states the walk and the end test.
     - message model (flush); locked bench flush runs
   * - D4
     - The engine's part of a DirtyEvict was stated as at most 16 cycles without a derivation.
     - low
     - Derived in the Throughput section: 10 cycles with the free flag found a cycle ahead, and 6 left for a wait behind RdOwns. The wait of 8 at a lap's burst made 14 phases of the sweep miss until DirtyEvicts alternated with RdOwns while ownership entries have room.
     - directed bench, listed misses
   * - D5
     - A snoop to a line whose write data is accepted before the snoop reaches the pipeline is answered RspIHitI, which the interface did not list.
     - low
     - The interface now lists the race with both outcomes.
     - none needed
   * - D6
     - The line-state tables said a snoop makes a pushing line invalid, while records to it still wait for the write data.
     - low
     - Both tables reworded.
     - none needed
   * - D7
     - A snoop's mark reaches the link a cycle after P3 sets it, so push data loaded in that cycle is first offered unmarked in the first cycle of the snoop's ``snp_rsp_valid``.
     - low
     - Not caused by this change. The interface now promises the mark from the second cycle of ``snp_rsp_valid``; data offered earlier comes ahead of the snoop's data. Not run as a directed case.
     - none; open as a weakness of the bogus flag's timing
   * - Q1
     - The interface's engine parts (at most 8 cycles for RdOwn, 16 for DirtyEvict) leave out the wait on ``link_req``: the eighth RdOwn of a lap that meets eight DirtyEvicts under alternation waits 7 cycles, and near the RdOwn bound a DirtyEvict waits 8.
     - medium
     - The interface now states the parts without a wait on ``link_req`` (8 and 10 cycles) and that the bounds leave room for the waits, with the readies high.
     - ``make rate-sweep``
   * - Q2
     - The interface did not say whether RdOwn or DirtyEvict goes first on ``link_req``, and the change reversed the order at short round trips.
     - medium
     - A conflicts row states that the order is free and why the two never name one line.
     - none needed
   * - Q3
     - With ``link_req_ready`` high one cycle in two, every DirtyEvict has waited a cycle when the register frees, so all go before any RdOwn; the flush bound also assumed a ready ``link_req``.
     - low
     - Not changed in the RTL. The specification says the two alternate while ``link_req_ready`` stays high, and the flush bound now names that condition. No run holds the rate with ``link_req_ready`` toggling, which the interface does not promise.
     - none
   * - Q4
     - The threshold of 12 free entries rests on traced runs, with no margin at 24 entries, and lap-multiple round trips near 55 to 69 cycles might switch the order inside a burst; 32 entries were not in the sweep.
     - low
     - A sweep of every DirtyEvict round trip from 4N - 16 to 4N - 32 with every RdOwn round trip from 4N - 8 down to 16, at 24, 32 and 40 entries (5,355 phases, seed 4), gave no phase below one record a cycle; thresholds of 8 to 14 also passed a screen of the hardest phases, 4 and 16 did not. Other seeds and queue spacings were not swept.
     - run record "Push entries released at the write data"; directed bench
   * - Q5
     - The change has not been through layout, and the request select sits behind ``link_req_ready``, a port whose path was short at 1.0 ns in an earlier layout.
     - medium
     - The new terms come from flops (the room flag and the wait bit) and the queue heads, so ``link_req_ready`` still only enables the load. The layouts of every configuration are still to be made from this RTL; see the README.
     - sign-off runs of each configuration, pending
