Clock tree depth
================

The tree of ``clk`` at 562f988 put nine or ten cells between the port and every register, for 15,637 registers, 562 clock gate copies and 12 macro clock pins on a 279 x 140 um core.
Insertion at SS was 349 to 383 ps (mean 364).
A deep tree costs twice: the 5% derates act on every unshared level, and the port budgets count from the mean arrival, so input paths pay for the depth with hold buffers.
We read the routed tree level by level, tried the tree builder's settings on the placed database, and laid out each setting that looked better to GDS before judging it.

Every run started from the same synthesized netlist and placement, took about two and a half minutes to GDS on 4 threads, and repeated exactly.
Levels count each buffer, inverter and clock gate from the port to a register clock pin, and come from ``flow/scripts/report_clock_tree.tcl`` on the routed DEF.
Hold buffers are sorted by path with ``flow/scripts/report_hold_classes.tcl``: a buffer counts for an input port when its chain starts at a data input or at logic that one reaches, and otherwise by what it drives (a scan input, a macro pin, or a register's data input).

Where the depth was
-------------------

The report on the routed tree of 562f988 reads:

.. code-block:: text

   class        sinks levels: sinks
   flop          3247 9:793 10:2454
   gated_flop   12390 9:5842 10:6487 11:61
   gate           562 5:1 6:65 7:247 8:249
   level  cells  fanout  span um   max um  masters
   1          1     1.0     94.4     94.4  BUFx4:1
   2          1     2.0    102.4    102.4  BUFx8:1
   3          2     2.0     55.2     91.7  BUFx16f:1 BUFx12:1
   4          4     3.0     81.4    155.0  BUFx16f:3 BUFx24:1
   5         12     3.5     49.4    112.5  BUFx16f:4 BUFx4:4 BUFx24:2 BUFx6f:2

Three things made the tree deep:

- ``clk`` enters at the east edge 16 um above the core's bottom, 140 um from its middle. The builder put a BUFx4 at the port and a BUFx8 after it, each driving about 100 um, and the middle of the core saw the edge 170 ps after the port.
- Below the middle, the upper levels branch only two to four ways, so the gates sit at levels 6 to 8. Each x4 gate copy then drives its 32 flops through one or two more buffers (790 buffers, 47% of the tree). Plain flops get buffers of fanout one (BUFx2, BUFx4f) to match the gated paths.
- The router put 47% of the tree's upper wire (9,194 of 19,485 um) on M2 to M4. M2 and M3 have two to four times the resistance of M5 to M7.

The chain to the deepest plain register, ``u_core_reset.u_sync.stage2_reg``, passed ten cells and arrived at 395 ps at SS.

What we changed
---------------

- The tree's nets that reach no register are routed on M5 to M7 (``set_routing_layers -clock M5-M7`` in ``cts_prepare.tcl``). The builder prices these nets by their layers, so it also builds a different tree. The leaf nets stay on all layers.
- The root is a BUFx24 (``-root_buf``) in place of the builder's BUFx4.

The tree now has eight or nine levels to plain flops and seven to nine to gated flops, and 1,493 buffers in place of 1,687.
The upper wire is 80% on M5 to M7 (11,772 of 14,715 um).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - settings
   * - base
     - 562f988
   * - root and layers
     - 562f988 with this change (kept)
   * - x8 gates
     - as root and layers, with ``CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_L``

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - root and layers
     - x8 gates
   * - levels, plain flops / gated flops
     - 9 to 10 / 9 to 11
     - 8 to 9 / 7 to 9
     - 8 / 8 to 9
   * - clock buffers
     - 1,687
     - 1,493
     - 920
   * - insertion at SS, min / mean / max (ps)
     - 349.4 / 363.7 / 382.8
     - 304.7 / 321.5 / 333.8
     - 321.4 / 332.4 / 346.4
   * - insertion at FF, mean (ps)
     - 217.9
     - 192.8
     - 203.1
   * - skew over all registers at SS (ps)
     - 33.4
     - 29.1
     - 25.0
   * - port registers from the mean at SS (ps)
     - -12.1 to +17.0
     - -12.6 to +12.3
     - -11.0 to +14.0
   * - hold buffers
     - 5,210
     - 4,060
     - 4,802
   * - of which input port / register / scan / macro
     - 3,765 / 812 / 557 / 76
     - 2,395 / 999 / 658 / 8
     - 3,400 / 818 / 549 / 35
   * - placed cells
     - 59,589
     - 58,189
     - 58,503
   * - setup slack, SS / TT / FF (ps)
     - +11.8 / +113.5 / +167.0
     - +23.7 / +121.6 / +171.4
     - +15.0 / +118.0 / +169.5
   * - hold slack, FF / TT / SS (ps)
     - +6.7 / +12.2 / +18.6
     - +3.1 / +8.4 / +15.7
     - +6.5 / +12.2 / +23.1
   * - electrical
     - fails, one slew
     - passes
     - passes
   * - clock power, sign-off workload (mW)
     - 4.49
     - 4.40
     - not run
   * - clock group at TT, inputs at 10% activity (mW)
     - 6.27
     - 6.13
     - 7.80

Insertion, skew and port spread come from ``make clock-report`` on extracted wires, slack and the electrical check from ``signoff run --only slack,electrical``, and the clock power figure from ``--only power``.
The last row is a ``report_power`` of the routed database in an openroad session, which we used to compare the gate cells.

The shallower tree took 42 ps off the mean insertion and 49 ps off the latest register.
Input port hold buffers fell by 1,370, because the derates now act on less insertion.
Register-to-register and scan buffers rose by 288 and macro buffers fell by 68. We did not trace why.
Setup at SS gained 12 ps on the snoop input paths, which are the worst.
The one slew miss of the base layout (``u_link.u_icg_fill.u_cell_copy12/SE``, 0.3216 ns against 0.32 at SS, on the scan enable tree) did not appear again. We did not change that net and did not trace why it now passes.
Worst hold at FF fell from +6.7 to +3.1 ps, on ``link_rdata[504]`` into ``u_link.rdata_line[504]``. It passes, but the margin is smaller than the 5 ps that repair aims at.

The x8 gate drives its 32 flops directly (25 ps of clock slew on average, 47 at most, at SS), which removed 573 tree buffers and the level below each gate.
The builder still put six levels above the gates, so insertion came out 11 ps later than with the x4 gate, and the gate's own clock power (2.28 mW against 0.92 for the x4 copies at TT) outweighed the saved buffers.
We kept the x4 gate.

Settings tried on the placed database only
------------------------------------------

Each was judged by the builder's latency estimate, its buffer count and the hold buffers that repair then added:

- A slew aim of 45 ps at the registers made the shallowest paths two levels shorter, but the slower edges made insertion 14 to 21 ps later.
- A skew limit of 50 ps in place of 20 gave 5 to 10 ps more insertion and 170 more hold buffers.
- Buffer lists of BUFx12f to BUFx24 (with or without BUFx6f) changed insertion by less than 5 ps or made it up to 25 ps later. A longest buffer distance of 150 um changed nothing.
- Clock layers M6 to M7 gave the same insertion as M5 to M7 and 330 more hold buffers. M4 to M7 gave the same tree as no layer setting.
- The x5 gate gave a deeper tree (9 to 12 levels), and groups of 64 flops with the x8 gate needed buffers below the gates again.
- An own trunk to 16 taps, each with about 1,000 flops, reached the taps in about 100 ps by estimate. The builder does not balance separate tap nets against each other, and the estimated arrivals after the tree spread from 158 to 433 ps, so we dropped it.

On the final constraints
------------------------

The same two settings were laid out again on 189bb1a, which adds a test-enable buffer for every four gate copies and leaves ``scan_en``'s own paths out of layout timing.
The builder then made a different tree, two levels deeper than on 562f988, with balancing buffers of fanout one at levels 7, 8 and 10 on the paths to plain flops.
We kept the settings, since they still gave the shorter tree against the same commit without them.

.. list-table::
   :header-rows: 1

   * - figure
     - 189bb1a
     - 189bb1a, root and layers
   * - levels, plain flops / gated flops
     - not read
     - 10 to 12 / 10 to 12
   * - clock buffers
     - 1,236
     - 1,583
   * - insertion at SS, min / mean / max (ps)
     - 342.0 / 357.8 / 381.1
     - 327.7 / 344.2 / 374.6
   * - insertion at FF, mean (ps)
     - 219.9
     - 209.7
   * - port registers from the mean at SS (ps)
     - -14.5 to +23.3
     - -16.3 to +30.4
   * - hold buffers
     - 5,569
     - 5,180
   * - placed cells
     - 58,517
     - 58,508
   * - worst setup SS, worst hold FF (ps)
     - +43.9 / +1.2
     - +55.3 / +1.7

The port registers' spread grew to 30.4 ps at SS, which sign-off's clocks check judges in the whole run.
The final layout of 89740b6, after the restored port buffers and the 10 ps hold margin, reads a mean insertion of 356.9 ps at SS (343.6 to 367.5) and port registers within -9.4 to +8.7 ps of the mean, so most of the gain seen on 562f988 did not survive the later changes.

What remains
------------

Eight or nine levels are still more than the sinks need.
The middle of the core sees the edge 141 ps after the port, and plain flops still carry two buffers of fanout one to match the gated paths.
A balanced trunk of our own from the port would remove about two levels, but the tree builder would then have to balance the taps, or we would.

Not run: the other sign-off checks (clocks, DRC, LVS, antenna and IR drop among them) on the new layout, and the project's own routed checks beyond the cell count.
The placed cell count, 58,189, is still outside 42,500 to 57,500.
The depth figure of twelve buffers on the worst setup path of the last whole sign-off was not seen on this rebuild of 562f988, whose deepest register had ten. Its worst setup path at SS is the snoop input path at +11.8 ps, not the ``rst_n`` path of the path-delay group (+81.4 ps).
