Closure of the frozen design
============================

After the sign-off at freeze we changed the barred cells, the die, the layout constraints, the clock tree and one RTL fault, and laid out the design again after each step.
Every run here is a whole layout to GDS (about two and a half minutes on 8 threads), judged by ``signoff run --only slack,electrical`` and the project's cell count, and one whole sign-off run on 562f988.

Barred cells and the die
------------------------

The settings barred every xp33 drive, on the ground that the kit update bans them.
The frozen design cannot know of the update, so we now bar only the cells that the flow places itself (scan flops, clock gates), the two flops with a true output, which have no scan twin, and RVT.
Synthesis then gave 43,337 cells against 46,739, and the routed design of 562f988 held 20,545 banned instances.
No run of the installed kit showed a reason to bar the xp33 drives: the whole sign-off run on 562f988 passed DRC, LVS, routing and slack with them.

The die was 281.34 x 141.75 um, a ratio of 1.985.
It is now 283.50 x 141.75 um (2.16 um margins east and west), with the core unchanged, and the floorplan check fails on a die of the old width.

The whole sign-off run on 562f988 failed two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_link.u_icg_fill.u_cell_copy12/SE 0.3216 ns (at most 0.32)
   FAIL  record       22 of 23 items passed

The record check failed because the figures moved with the changes above.

Test enables of the gate copies
-------------------------------

All copies of one clock gate hung on their original's test-enable buffer, whose net repair may not touch because it reaches dont_touch gates.
The fill register's gate had 16 copies spread over the four slices on one BUFx2.
Each group of up to four gates now gets a buffer of its own at the group's centre (74 buffers), and the slew miss went away.

scan_en in layout timing
------------------------

The flow leaves ``scan_en`` free so that repair sees the shift paths through the scan inputs.
It also timed ``scan_en``'s own paths at the functional period, although sign-off holds ``scan_en`` constant in both modes.
Setup repair after the tree started from these paths (-256 ps on the ring flops' scan enables) and inserted 3,748 buffers, and hold repair turned a test-enable buffer into a delay cell, whose net then broke the slew limit (0.341 ns).
Layout now leaves ``scan_en``'s own paths out.

.. list-table::
   :header-rows: 1

   * - figure
     - f410cc4
     - with scan_en left out
   * - repair buffers
     - 8,255
     - 4,959
   * - placed cells
     - 61,553
     - 58,517
   * - worst setup SS, worst hold FF (ps)
     - +8.2 / +1.4
     - +43.9 / +1.2

The clock tree change that followed is in the run record "Clock tree depth".

One record evicting a whole set
-------------------------------

The new ``ways`` run of the bench, which checks every victim against the reference model, failed at cycle 1,298 of seed 11:

.. code-block:: text

   DirtyEvict of line 1f7c36c10e2 while another line of its set is pushed

A record that missed in a set with every way owned was replayed every few cycles, and each pass pushed another owned line while the first was still pushing.
The interface states that one line is pushed and the record waits for that way.
The tag pipeline now pushes no other line while a line of the set is pushing (1f7b15a).
Synthesis then gave 44,020 cells, and a random sweep of 300 seeds passed.

Port buffers and hold margin
----------------------------

On 1f7b15a the electrical check failed on a port with no buffer:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: link_wdata_ready

The timing-driven repair inside global placement had taken that buffer out, and two scan inputs had none.
The tree's preparation now buffers such a port again.
With that, two input paths missed hold at the fast corner by 1.4 ps, where the flow's hold margin was 5 ps.
The flow's timing on global-route wires reads hold about 6 ps better than extracted timing, so the margin is now 10 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1f7b15a
     - port buffers
     - margin 10 ps (89740b6)
   * - hold buffers
     - 5,058
     - not counted
     - 5,541
   * - placed cells
     - 59,283
     - 59,188
     - 59,726
   * - worst setup SS (ps)
     - +23.0
     - +32.7
     - +44.0
   * - worst hold FF (ps)
     - +1.1
     - -1.4
     - +5.0
   * - electrical
     - fails, one port
     - passes
     - passes

Not run on these layouts: the whole sign-off, which follows in the run record "Sign-off of the frozen design".
