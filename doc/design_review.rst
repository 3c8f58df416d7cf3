Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time later on the same terms.
Each row gives the failing case they showed, its severity, the fix or the reason for none, and the test or run that covers it.
Rows R1 to R10 come from the first review and S1 to S6 from the second.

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
