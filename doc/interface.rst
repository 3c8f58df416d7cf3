Interface
=========

The engine has one core clock (``clk``) and one ring clock (``ring_clk``).
Every port except the ring and the straps is sampled and driven on the rising edge of ``clk``.
Every channel is valid/ready: a transfer happens in a cycle where both valid and ready are high.
A source that raises valid keeps valid and its payload unchanged until the transfer.
The engine follows this rule on its own outputs, and the testbench checks it.
The engine never makes ready depend on valid in the same cycle, so a source may wait for ready before raising valid.

Ports
-----

Engine side (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``eng_valid``
     - in
     - 8
     - one bit per compute engine port
   * - ``eng_ready``
     - out
     - 8
     - one bit per port, driven from a flop masked by the synchronized core reset
   * - ``eng_addr``
     - in
     - 384
     - port *p* uses bits ``48p+47:48p``, the host byte address of the record
   * - ``eng_record``
     - in
     - 1024
     - port *p* uses bits ``128p+127:128p``, the 16-byte record, byte 0 in bits 7:0

A record address must be 16-byte aligned (bits 3:0 zero).
Bits 47:6 are the line address and bits 5:4 the quarter of the line.
A misaligned record is accepted and dropped, and the first one is captured in the error registers.
It is captured when the arbiter takes it from its skid buffer, which can be later than its acceptance while the pipeline head is held, and records accepted meanwhile still enter.

Link side (north edge)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``link_req_valid``, ``link_req_ready``
     - out, in
     - 1, 1
     - request channel, engine to host
   * - ``link_req_opcode``
     - out
     - 2
     - 1 RdOwn, 2 DirtyEvict
   * - ``link_req_line``
     - out
     - 42
     - line address (byte address bits 47:6)
   * - ``link_req_tag``
     - out
     - 7
     - 0 to N-1 for RdOwn (ownership entry), 64 to 64+N-1 for DirtyEvict (push entry)
   * - ``link_rsp_valid``, ``link_rsp_ready``
     - in, out
     - 1, 1
     - response channel, host to engine
   * - ``link_rsp_opcode``
     - in
     - 2
     - 1 GO (answers RdOwn), 2 GO_WritePull (answers DirtyEvict)
   * - ``link_rsp_tag``
     - in
     - 7
     - tag of the request answered
   * - ``link_rdata_valid``, ``link_rdata_ready``
     - in, out
     - 1, 1
     - read data channel, host to engine, one transfer a line
   * - ``link_rdata``
     - in
     - 512
     - the line, quarter *q* in bits ``128q+127:128q``
   * - ``link_rdata_tag``
     - in
     - 7
     - tag of the RdOwn that the data answers
   * - ``link_wdata_valid``, ``link_wdata_ready``
     - out, in
     - 1, 1
     - write data channel, engine to host, one transfer a line
   * - ``link_wdata``
     - out
     - 512
     - the line, quarter *q* in bits ``128q+127:128q``
   * - ``link_wdata_tag``
     - out
     - 7
     - DirtyEvict tag, or the snoop id when ``link_wdata_snoop`` is set
   * - ``link_wdata_snoop``
     - out
     - 1
     - the data answers a snoop (RspIFwdM)
   * - ``link_wdata_bogus``
     - out
     - 1
     - write-pull data that must be dropped, because a snoop took the line first
   * - ``snp_req_valid``, ``snp_req_ready``
     - in, out
     - 1, 1
     - snoop request channel, host to engine; ready is driven from a flop masked by the synchronized core reset
   * - ``snp_req_opcode``
     - in
     - 2
     - 1 SnpInv; every value is taken as SnpInv
   * - ``snp_req_line``
     - in
     - 42
     - line address
   * - ``snp_req_id``
     - in
     - 7
     - snoop id, returned on the response and on the data
   * - ``snp_rsp_valid``, ``snp_rsp_ready``
     - out, in
     - 1, 1
     - snoop response channel, engine to host
   * - ``snp_rsp_opcode``
     - out
     - 2
     - 1 RspIHitI (no data), 2 RspIFwdM (data on ``link_wdata``)
   * - ``snp_rsp_id``
     - out
     - 7
     - id of the snoop answered

Register ring (west edge, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1, 1
     - packet from the upstream node; ready is driven from a flop masked by the synchronized ring reset
   * - ``ring_in``
     - in
     - 48
     - packet
   * - ``ring_out_valid``, ``ring_out_ready``
     - out, in
     - 1, 1
     - packet to the downstream node, driven from flops
   * - ``ring_out``
     - out
     - 48
     - packet
   * - ``ring_node_id``
     - in
     - 4
     - strap, this node's number; static while ``ring_rst_n`` is high

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns (east edge)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk`` (east edge)
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk`` (west edge)
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous to ``ring_clk`` (west edge)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs; chain 7 holds the ``ring_clk`` flops
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs; 0 in the RTL, connected when the chains are stitched

Link protocol
-------------

The link follows CXL.cache in spirit.
The engine asks for ownership of a line with RdOwn, whose answer is the line on ``link_rdata`` and a GO on ``link_rsp``.
It pushes a line with DirtyEvict, whose answer is GO_WritePull, after which it sends the line on ``link_wdata`` with the request's tag.
A snoop is answered on ``snp_rsp``.
Its data, for RspIFwdM, goes on ``link_wdata`` with ``link_wdata_snoop`` set and the snoop's id as tag.
The snoop response and its data may come in either order.

The host must keep these rules, and the engine relies on them:

- The link offers the GO of an RdOwn only after the transfer of that request's data on ``link_rdata`` has completed (a cycle after it at the earliest).
- The link offers a snoop to a line that the host sends after granting that line by GO only after the GO transfer has completed.
- A GO_WritePull may come at any time after the DirtyEvict transfer.
- Responses to different tags may come in any order.
- The host answers every request. It may snoop a line for which an RdOwn or a DirtyEvict is outstanding.
- The host grants a line (data and GO) only after its own earlier snoop to that line has its response and its data.
- The host sends no snoop to a line between the transfer of that line's fill data and its GO.
- The host does not hold ``link_wdata_ready`` low until a snoop response arrives or a snoop is accepted. While four snoop line reads wait to be issued, the engine takes no further snoop into its pipeline, and with ``link_wdata`` stalled up to eight snoop lines can wait for it, so later snoops are answered only once write data moves.

A response whose tag is not outstanding, or whose opcode does not fit its tag, is dropped and captured in the error registers.
A second GO_WritePull for a push entry whose first has been taken, before its write data is accepted, answers no outstanding request and is dropped and captured in the same way.
``link_rsp_ready`` stays high after the tag clear.
Outside reset and the tag clear, ``link_rdata_ready`` is low for at most 11 + 2R cycles at a time, where R is the number of lines read for ``link_wdata`` in that time.
Neither depends on records.

Line states
-----------

Each of the 512 lines of the cache (128 sets, 4 ways) is in one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - invalid
     - the engine has no ownership; the tag and record bits may be kept as history (released line)
   * - pending
     - RdOwn sent, GO not yet accepted
   * - owned
     - GO accepted, fewer than four records in
   * - pushing
     - DirtyEvict sent or queued, write data not yet accepted

Each line keeps four record bits, one for each quarter, that count the records received since the line was last pushed with all four.
The bits survive a snoop, an eviction and a flush, so that a line released part-filled is pushed as soon as its last record comes in.

Conflicts and their outcomes
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - record to an invalid line with no free way
     - while a line of the set is pushing, the record waits for that way; otherwise the owned line that the set's pseudo-LRU bits point at, or the lowest-numbered owned way if that line is not owned, is pushed (DirtyEvict) whatever its record count, and the record waits for that way; a waiting record chooses its way again each time it is replayed, so it takes a way of the set that frees meanwhile, and the push goes on
   * - record to an invalid line that is not released
     - a way is taken (an invalid way without history first, the first at or after a two-bit counter that a core reset clears and every RdOwn, a released line's included, advances, then the lowest-numbered released way); RdOwn is sent and the record is merged while the line is pending
   * - record to a released line
     - it takes ownership in its own way and resumes its record count
   * - record to a pending line
     - merged; the later fill leaves that quarter alone
   * - record to an owned line
     - merged; with all four record bits set, the line becomes pushing and DirtyEvict is sent
   * - record to a pushing line
     - waits until the push has completed (write data accepted), also when a snoop has taken the line meanwhile, then takes a new ownership
   * - records to one line
     - records from one port land in the order accepted, whatever their quarters; records from different ports land in the order in which the arbiter takes them from the skid buffers, which can differ from the order accepted; of two records to one quarter, the later to land wins
   * - record and fill on one quarter
     - the record wins, whether its data is written before or after the fill
   * - GO to a line with four record bits set
     - the line becomes pushing at once and DirtyEvict is sent; a pending line never becomes pushing before its GO
   * - GO to a line with fewer record bits
     - the line becomes owned
   * - snoop to an invalid line, or to no line
     - RspIHitI, no data
   * - snoop to a pending line whose GO has not been accepted
     - RspIHitI; the line stays pending and takes the later GO
   * - snoop to a pending line whose GO has been accepted
     - taken as owned: RspIFwdM with the whole line, the line becomes invalid and keeps its record bits
   * - snoop to an owned line
     - RspIFwdM with the whole line (records and fill), the line becomes invalid and keeps its record bits
   * - snoop to a pushing line
     - RspIFwdM with the whole line, the line becomes invalid, and records to it still wait until its write data is accepted; write-pull data of the line that is first offered after the snoop took the line has ``link_wdata_bogus`` set, which always includes data first offered in or after the second cycle of the snoop's ``snp_rsp_valid``; data first offered earlier can go out unmarked, and it then comes ahead of the snoop's data
   * - snoop and the write data of a push to its line
     - the order is free: if the write data is accepted before the snoop reaches the pipeline, the snoop is answered RspIHitI, and otherwise as a snoop to a pushing line
   * - snoop and a merge to the same line in flight
     - the snoop follows the merge and its data holds that record; records accepted after the snoop reached the pipeline head wait for it
   * - two snoops to one line
     - answered in the order accepted
   * - RdOwn and DirtyEvict waiting for ``link_req``
     - the order is free; the two never name one line, because a line's DirtyEvict follows its GO and a record to a pushing line waits for the push's write data before its RdOwn
   * - snoop and push data waiting for ``link_wdata``
     - a snoop's line read goes ahead of waiting push reads; data already read leaves in the order read

Each set has three pseudo-LRU bits. Bit 0 picks the way pair, bit 1 the way within pair 0 and bit 2 the way within pair 1.
A record that merges into or allocates a way points the bits away from that way, and evictions, snoops and flush pushes leave them as they are.

A line released with fewer than four record bits (by an eviction, a flush or a snoop) keeps its count when another line takes its way, and resumes it at its next RdOwn, so it is pushed after the GO of that ownership once its four records are in.
The engine keeps the counts of up to 16 such lines.
When another line's count must be kept while 16 are held, the count held longest is dropped, and that line's later records start a new count.
A line whose count is not complete is pushed when it is evicted or flushed, and a snoop takes it with RspIFwdM.

Register ring
-------------

A packet has 48 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:44
     - node
     - target node of a request; the answering node of a response
   * - 43
     - response
     - 0 request, 1 response
   * - 42
     - write
     - 1 write, 0 read
   * - 41:40
     - status
     - in a response: 0 OK, 1 NOT_READY, 2 ERROR; 0 in a request
   * - 39:32
     - address
     - register byte address (bits 1:0 are ignored)
   * - 31:0
     - data
     - write data in a request, read data in a response (0 for a write)

A request whose node field equals ``ring_node_id`` is taken off the ring, and its response is sent downstream later.
Every other packet is forwarded with one ``ring_clk`` cycle of delay.
From the take of a request of its own until its response is loaded into ``ring_out``, the node takes no other packet (``ring_in_ready`` is low), so the upstream node holds it.
While the response waits on ``ring_out``, the node can take one more packet, which leaves after the response.
A response carries the request's write and address fields.
While the core is in reset or clearing its tags, a request to this node is answered with NOT_READY without a core access, and so is a request that was crossing to the core when the core reset was asserted.
With ``ring_out_ready`` high, the NOT_READY response to a request taken from the third ``ring_clk`` edge after ``rst_n`` falls until the clear ends leaves on the third ``ring_clk`` edge after the take, one taken at the first or second edge after the fall leaves on the third to fifth, and the response of a core access leaves on the sixth.

Registers
---------

Registers are 32 bits wide and live in the ``clk`` domain.
A core reset sets them to their reset values, and a ring reset leaves them alone.
A read of an unmapped address returns 0 with status ERROR, and a write there is ignored with status ERROR.
A write to a read-only register is ignored with status OK.
Bits that the table does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - CTRL
     - RW
     - 0x1
     - bit 0 enable; bit 1 flush (write 1 to start, reads 1 while the flush runs, and a write of 1 while a flush runs is ignored); bit 2 halt on error (configuration ``1ghz_meco`` only, reset 0)
   * - 0x04
     - STATUS
     - RO
     - 
     - bit 0 core ready; bit 1 flush busy; bit 2 error captured; bits 15:8 ``TRACKER_ENTRIES``
   * - 0x08
     - ERR_INFO
     - RW1C
     - 0x0
     - bit 31 valid (a write of 1 to bit 31 clears bit 31 only, and the other fields and ERR_ADDR keep their values until the next capture); bits 29:28 cause (1 misaligned record, 2 unexpected link response); bits 26:24 port; bits 15:0 address bits 47:32; port and bits 15:0 are 0 for cause 2
   * - 0x0C
     - ERR_ADDR
     - RO
     - 0x0
     - address bits 31:0 of the captured record (the response tag for cause 2)
   * - 0x10
     - RECORDS
     - RW
     - 0x0
     - records merged; a write clears it
   * - 0x14
     - PUSHES
     - RW
     - 0x0
     - DirtyEvict requests sent; a write clears it
   * - 0x18
     - SNOOPS
     - RW
     - 0x0
     - snoop responses sent; a write clears it
   * - 0x1C
     - STALLS
     - RW
     - 0x0
     - cycles in which some ``eng_valid`` is high and its ``eng_ready`` low; a write clears it

From the second cycle after enable is written low, no record is accepted, and snoops and link responses are handled as usual.
Records already in the skid buffers still enter the pipeline.
A flush stops the record ports, pushes every owned line, pushes every pending line as soon as its GO arrives, and ends when no line is pending, owned or pushing.
The flush first waits until every record accepted before it has merged or allocated its line, and a record that waits for a push waits for that push's write data.
From the later of the flush write and that point, while the flush meets no owned line with every push entry busy, it sends the DirtyEvict of every owned line within 512 + S + 32 cycles while ``link_req_ready`` is high, where S is the number of snoops taken meanwhile.
It ends within 32 cycles of the later of that deadline and the last write data accepted.
Records are accepted again when the flush ends, if enable is 1.

Halt on error
~~~~~~~~~~~~~

CTRL bit 2 exists in the configuration ``1ghz_meco`` (release 1.3, a metal-only change), and everywhere else it reads 0 and ignores writes.
In every cycle in which bit 2 and ERR_INFO bit 31 (valid) are both 1, enable is written 0 at the end of the cycle, and this wins over a write of CTRL in the same cycle, including one that clears bit 2.
An error captured in cycle C makes ERR_INFO valid from cycle C+1, so with bit 2 set enable reads 0 from cycle C+2, as if software had written enable low in cycle C+1, and no record is accepted from cycle C+3.
Records already in the skid buffers still enter, and snoops, link responses and a running flush go on as usual.
A write of CTRL in cycle C itself takes effect in C+1. If it leaves bit 2 set, enable is cleared at the end of C+1, and if it clears bit 2, the error does not halt the engine.
Setting bit 2 while ERR_INFO already holds an error clears enable in the same way, one cycle after the write.
To resume, software clears ERR_INFO and then writes enable to 1, with bit 2 as it wants it.
With bit 2 at 0 an error changes nothing but the error registers.

Resets
------

Both resets are asynchronous inputs, and each clock must run while its reset is asserted.
Each reset is synchronized in its own domain by two flops.
Each ready at the ports is a flop masked by the synchronized reset, so no port takes a transfer at an edge where the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the whole core: pipeline, tracker, write queues, link channels, registers, and the core side of the ring handshake
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node and its side of the handshake; the core keeps working

Below, edge 1 is the first clock edge that samples the reset input at its new level.

After ``rst_n`` falls, the readies ``eng_ready``, ``link_rsp_ready``, ``link_rdata_ready`` and ``snp_req_ready`` are low from ``clk`` edge 3 on, the edge at which the core is first reset, so a transfer taken at edges 1 and 2 is dropped with the core's state.
The valids ``link_req_valid``, ``link_wdata_valid`` and ``snp_rsp_valid`` are low from edge 4 on, and a transfer that the link takes at edge 3 is dropped by the engine.
After ``rst_n`` rises, the synchronizer takes two or three cycles, and the tag clear takes 128 more (one set a cycle, all four ways at once).
The readies and valids stay low until the clear ends.
A record offered in the first cycle after the clear can be accepted.
A core reset drops every line and every outstanding request, so the link must be reset with the core.

After ``ring_rst_n`` falls, ``ring_in_ready`` is low from ``ring_clk`` edge 3 on, the edge at which the node is first reset, and ``ring_out_valid`` from edge 4 on, so a request taken at edges 1 and 2 is dropped with the node's state.
Both stay low until the second edge after ``ring_rst_n`` rises, and the node takes its first packet at the fourth edge after the rise.

Throughput and latency
----------------------

With N ownership entries and N push entries (N = ``TRACKER_ENTRIES``), the engine sustains one record a cycle across all ports, without snoops, while no record meets a line whose previous push has not completed and each host round trip stays within its bound:

- RdOwn: from the ``link_req`` transfer to the GO transfer, at most 4N - 8 cycles;
- DirtyEvict: from the ``link_req`` transfer to the GO_WritePull transfer, at most 4N - 16 cycles.

The rest of 4N is the engine's own part of each round trip.
Without a wait on ``link_req``, it is at most 8 cycles for RdOwn, from the tracker entry's allocation to the request's transfer and from the GO to the entry's release, and 10 cycles for DirtyEvict, of which 6 run from the GO_WritePull transfer to the first cycle of ``link_wdata_valid``.
RdOwn and DirtyEvict share ``link_req``, so either can wait there behind the other, and the bounds above leave room for these waits.
The rate is stated with ``link_req_ready`` and ``link_wdata_ready`` high.
Snoops take head slots and line reads, and while they run, these parts can grow by a few cycles.

A snoop is answered within 9 cycles, counted from the ``snp_req`` transfer to the first cycle of ``snp_rsp_valid``, when no earlier snoop is waiting for its response or its data, no merge to the line is in the pipeline, no fill of the line waits to be queued, and ``snp_rsp_ready`` and ``link_wdata_ready`` are high.
A snoop that meets a merge to its line waits behind that one merge, and is answered within 13 cycles.
At most four snoops wait for their responses and at most four for their line reads to be issued, and a further snoop waits in the snoop queue and then in the pin register with ``snp_req_ready`` low.
