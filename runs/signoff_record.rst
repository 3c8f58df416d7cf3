Recorded sign-off run
=====================

This run repeated the whole sign-off on the layout of the first whole run, with the configuration mended as that record describes, at commit bd56287, and wrote runs/signoff.csv with ``--record``.
The layout is the same, because no file that the layout reads changed between the two commits.
Its check lines are in runs/signoff_record/checks.txt.

The sign-off command's verdict was SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
Every figure equals the first run's: setup slack +19.3 ps, hold slack +8.5 ps, 63.6 mW, 1.48% IR drop, 65,015 placed cells.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - this run
   * - structure
     - FAIL, unread ``snp_req_opcode``
     - PASS, allowed with the interface's reason
   * - crossings
     - FAIL, 1,609 crossings unlisted
     - PASS, 7 of 7 items, each crossing listed by scheme
   * - record
     - ERROR, no runs/signoff.csv
     - N/A, written by this run

The project's own checks on this layout are those of the first run, and the placed cell count stays a miss, so the design is not signed off.
The run took 47 minutes, 45 of them in the audit of the constraints.
