Sign-off of the frozen design
=============================

``make signoff`` built the frozen design seven times from a clean checkout beside the project's workspace, so that the lock check compared the locked limits: synthesis, layout to GDS on the frozen outline, the whole sign-off run and the project's own checks.
The layout is that of 89740b6, and every later commit left its inputs unchanged, so each run rebuilt or kept the same DEF (sha256 15b4ba68 in the last two runs).

The first run, from 22535e5, asked for ``--release`` and ``--record`` together, which the command refuses (``CI and releases compare figures with the record; write it in a run of your own``).
The second, from 22535e5 with ``--record``, passed 24 checks and failed four:

.. code-block:: text

   clocks: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
           see .../timing/func/SS/audit.log
   SIGNOFF FAIL nectarine_cwb (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

The four share the constraint audit of the functional mode at the slow corner, which took 45 minutes at freeze and ran past its time-out here while the view writer, a CI run and partial checks of the ECO shared the machine.
The configuration now sets a patience of 6, and the third run, from 8cbfe54, had the machine to itself.

The third run passed every check that it finished: lock (which compared the locked limits), design, bench (15 runs), coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack and electrical.
We stopped it after 50 minutes, with the constraint audit at port 1,188 of 2,716, so that the work could land, and the audit at 562f988 had taken 45 minutes in all.
So clocks, sdc, constrained and exceptions stand unjudged on this layout, and so do goals and record, which the command judges last.
The same four passed in the whole run on 562f988, whose committed constraints are those of this layout for both signed-off modes (the later change reaches only layout timing), and in a partial run on the ECO of 51adc47 (run record "Kit-update ECO").
The figures below are those of the second run, whose ``--record`` wrote runs/signoff.csv, and equal the third run's where both have them.

.. list-table::
   :header-rows: 1

   * - figure
     - at freeze (c6840cb)
     - frozen design (89740b6)
   * - setup slack, ``func``, SS / TT / FF
     - +26.5 / +120.8 / +170.7 ps
     - +44.0 / +135.8 / +183.1 ps
   * - hold slack, FF / TT / SS
     - +5.8 / +13.6 / +24.0 ps
     - +5.0 / +14.3 / +25.3 ps
   * - power on the workload run
     - 64.7 mW, of which 52.3 mW the macros
     - 64.5 mW, of which 52.3 mW the macros and 4.7 mW the clock
   * - static IR drop
     - 1.34% (9.4 mV)
     - 1.34% (9.4 mV)
   * - synthesized cells, placed cells after routing
     - 46,739, 60,969
     - 44,008, 59,726
   * - die
     - 281.34 x 141.75 um
     - 283.50 x 141.75 um (40,186 um2)
   * - mutants caught, all and control
     - 100%, 85%
     - 96.7%, 90% (survivor 27 of all, 94 and 104 of control)
   * - coverage, lines and branches
     - 98.9%, 98.2%
     - 98.9%, 98.2%

The project's own checks passed: SLVT 1.12%, placed cells 59,726 within 5% of the planned 58,500, 21,665 banned instances reported by type with their free sites, scan shift of 64 bits through all eight chains, no control output unknown after reset in the four-state run, and the wire-capacitance what-if at both corners.
A random sweep of 300 seeds (1000 to 1299) passed on the RTL of 1f7b15a before the run.
The project's clock report read ``clk`` insertion of 343.6 to 367.5 ps at slow (mean 356.9) and port registers within -9.4 to +8.7 ps of the mean.

The check lines of the second and third runs are in runs/signoff_frozen/checks_run2.txt and checks_run3.txt.

Release run
-----------

The fourth run, from 53b88a8 with ``--release``, finished the checks before the audit as the third had, and its audit of the functional mode had passed 2,716 ports before the clock tree and 727 after it when we stopped it after about 90 minutes.
At its rate of about 42 ports a minute it would have ended some 15 minutes past the 120-minute time-out that a patience of 6 gives, so both configurations now set 10.

The fifth run, from 0a5384e with ``--release`` (``make signoff SIGNOFF_PARTS=frozen SIGNOFF_ARGS=--release``), took 132 minutes in all.
For the first time on this layout the constraint audit finished, 114 minutes into the run, and clocks, sdc, constrained and exceptions passed.
Every other check passed as well, with the figures of the second run to the last digit, and so did the goals.
The record check failed on one item:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
     listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
             exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL nectarine_cwb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Those four figures come from the constraint audit, which had timed out in the second run, the one whose ``--record`` wrote the file.
So the record still lacks them, and the release bar that every figure be recorded is not met.
The run measured 68,710 timed endpoints, 18 exceptions covering 1,020 endpoints and a longest max delay of 11.111 ns, clock latency 355.7 ps at SS, skew 26.9 ps, port skew 10.2 ps and clock slew 28.6 ps.
A ``--record`` run that includes the audit (a whole run, or ``--only clocks,sdc,constrained,exceptions``, about two hours) must write them before a release run can pass.

The project's own checks passed in the same run: SLVT 1.12%, placed cells 59,726 within 5% of 58,500, 21,665 banned instances in 40 masters reported, 8 scan chains traced (15,788 flops) and 64 bits shifted through each, the wire-capacitance what-if met at slow and fast in both modes, no control output unknown in 13,000 core and 1,462 ring cycles after reset, and 11 of 11 bench runs in the four-state simulator.
The clock report read ``clk`` from 343.6 to 367.5 ps at slow (mean 356.9) with port registers within 9.4 ps of the mean.

The check lines are in runs/signoff_frozen/checks_release.txt.

Recording run with the audit
----------------------------

The sixth run, from fcda5f1 with ``--record`` (``make signoff SIGNOFF_PARTS=frozen SIGNOFF_ARGS=--record``), rebuilt the same DEF (sha256 15b4ba68) and GDS.
The sign-off command took 117 minutes, the constraint audit ending at 7,004 s of them, and the project's checks 16 minutes more.
It gave SIGNOFF PASS: 28 checks passed, and record wrote 21 figures rather than comparing them, as a recording run does.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6997 s
   PASS  clocks       16 of 16 items passed, 6998 s
   PASS  constrained  19 of 19 items passed, 6999 s
   PASS  sdc          21 of 21 items passed, 7004 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS nectarine_cwb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure it wrote equals the record of the second run, and the four audit figures are new in runs/signoff.csv: 68,710 timed endpoints, 18 exceptions covering 1,020 endpoints, and a longest max delay of 11.111 ns.
Setup slack is +44.0 ps at SS, hold +5.0 ps at FF, IR drop 1.34%, power 64.5 mW, ``clk`` latency 355.7 ps at SS with skew 26.9 ps and port skew 10.2 ps, and mutants 100% and 90% with the bench case added at 6f1026f.
The project's own checks passed in the same run, with the figures of the fifth run: SLVT 1.12%, placed cells 59,726 within 5% of 58,500, 21,665 banned instances in 40 masters, 8 scan chains of 15,788 flops with 64 bits shifted through each, the wire-capacitance what-if at slow and fast, no control output unknown after reset, and 11 of 11 bench runs in the four-state simulator.
A random sweep of 300 new seeds (1300 to 1599, ``make sweep SWEEP_FIRST=1300``) passed on the same RTL and bench, run beside the sign-off run.

A partial recording run of the ECO configuration (``--record --only clocks,sdc,constrained,exceptions``) ran beside it from a second clean checkout and passed the same four checks, with the same four figures (run record "Kit-update ECO").
The check lines are in runs/signoff_frozen/checks_record.txt.

Release run on the complete record
----------------------------------

The seventh run, from 18742c8 with ``--release`` (``make signoff SIGNOFF_PARTS=frozen SIGNOFF_ARGS=--release``), was made from a clean checkout beside the project's workspace, so that the lock check compared the locked limits.
The frozen inputs of 18742c8 equal those of fcda5f1 and 713ba80, and the layout was kept rather than rebuilt, since the content of its inputs had not changed: the same DEF (sha256 15b4ba68) and GDS.
The sign-off command took 126 minutes, the constraint audit ending at 7,576 s, and the project's checks 14 minutes more.
It gave SIGNOFF PASS as a release run (``"release": true`` in its report): 29 checks passed, and record compared all 23 figures with runs/signoff.csv, the four audit figures among them.

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 7576 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nectarine_cwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the sixth run: setup slack +44.0 ps at SS, hold +5.0 ps at FF, IR drop 1.34% (9.37 mV), power 64.5 mW with 4.7 mW the clock, ``clk`` latency 355.7 ps at SS with skew 26.9 ps, port skew 10.2 ps and clock slew 28.6 ps, 68,710 timed endpoints, 18 exceptions covering 1,020 endpoints, and mutants 100% and 90% with survivors 94 and 104 of the control set, which make proofs shows change no output.
The project's own checks passed in the same run, with the same figures: SLVT 1.12%, placed cells 59,726 within 5% of 58,500, 21,665 banned instances in 40 masters, 8 scan chains of 15,788 flops with 64 bits shifted through each, the wire-capacitance what-if at slow and fast, no control output unknown after reset, and 11 of 11 bench runs in the four-state simulator.
The clock report read ``clk`` from 343.6 to 367.5 ps at slow (mean 356.9) with port registers within 9.4 ps of the mean, and the layout holds 5,541 hold buffers.
CI (``.ci/run`` with an empty HOME) passed 7 of 7 steps on a clean clone of the same commit.

The check lines are in runs/signoff_frozen/checks_release2.txt.
With the ECO configuration's release run at 713ba80 (run record "Kit-update ECO"), both configurations have passed ``--release``.
