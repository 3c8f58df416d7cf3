Sign-off at freeze
==================

``make signoff`` rebuilt the frozen design from a clean checkout of c6840cb: synthesis, layout to GDS on the frozen outline, the whole sign-off run and the project's own checks.
A second whole run on the same layout at be31715, with ``--record``, wrote runs/signoff.csv, since the first failed only its record check against the figures of the earlier outline (cell area, core, die, synthesized cells and wire length all moved).
Its check lines are in runs/signoff_freeze/checks.txt, and those of the first run in checks_first.txt.

The sign-off command's verdict was SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
The lock check had nothing to compare because the run stood in a folder outside the project's workspace.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (70d7a4b)
     - at freeze
   * - setup slack, ``func``, SS / TT / FF
     - +19.3 / +118.7 / +171.9 ps
     - +26.5 / +120.8 / +170.7 ps
   * - hold slack, FF / TT / SS
     - +8.5 / +15.6 / +27.3 ps
     - +5.8 / +13.6 / +24.0 ps
   * - clock latency, skew, port skew, slew
     - 361, 53.9, 36.5 ps, 29.5 ps
     - 360, 32.4, 18.1 ps, 30.7 ps
   * - power on the workload run
     - 63.6 mW
     - 64.7 mW, of which 52.3 mW the macros
   * - static IR drop
     - 1.48%
     - 1.34% (9.4 mV)
   * - synthesized cells, placed cells after routing
     - 47,967, 65,015
     - 46,739, 60,969
   * - hold buffers, of which at macro inputs
     - 7,664, 1,009
     - 4,994, 208
   * - core, utilization at the floorplan
     - 275.4 x 137.7 um, derived each run
     - 279.18 x 139.59 um, fixed, 52.92% of the scan-inserted netlist
   * - global-route overflow
     - 44 edges
     - 58 edges, all with free tracks

The project's own checks passed but for the placed cell count (60,969, outside 42,500 to 57,500): SLVT 5.12%, no banned instance among 161,395, scan shift of 64 bits through all eight chains, no control output unknown after reset in the four-state run, all ten bench runs in the four-state simulator, and the kit update's wire capacitance cost 2.7 ps of setup (+35.0 to +32.2 ps at slow) and left hold at +7.3 ps at fast.
The project's clock report read ``clk`` insertion of 341 to 377 ps at slow (mean 361) and port registers within -19.2 to +16.6 ps of the mean.

Each whole run took about 61 minutes, 45 of them in the audit of the constraints.
Not run: the ECO, whose configuration does not exist yet.
