Runs
====

Each row is one layout run that decided something.
WNS and TNS are setup figures at the slow corner in ``func``, in ps; hold is judged from the clock tree on.
Overflow is the global-route estimate of the placed design (gcell edges over capacity).
Area is the standard-cell area with taps and endcaps, in um2 (the design area less the 12,359 um2 of macros).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - `place_n32 <place_n32.rst>`_
     - 797f451, N = 32
     - global and detailed placement
     - 0.0
     - 0.0
     - not judged
     - 19 edges
     - not run
     - 54,536
     - about 9,500
   * - `place_n24 <place_n24.rst>`_
     - 104e512, N = 24
     - global and detailed placement
     - -0.5
     - -0.5
     - not judged
     - 38 edges
     - not run
     - 49,721
     - 8,888
   * - `route_first <route_first.rst>`_
     - layout of 61ef461 timed with the constraints of 75ff785, N = 24
     - GDS, routed
     - -82.2
     - -11,540
     - +6.2
     - 44 edges
     - 0 router markers
     - 65,707
     - 10,301
   * - `signoff_first <signoff_first.rst>`_
     - 70d7a4b, N = 24
     - GDS, whole sign-off run
     - +19.3
     - 0
     - +8.5
     - 44 edges
     - 0
     - 65,015
     - 10,257
   * - `signoff_record <signoff_record.rst>`_
     - bd56287, N = 24, layout of 70d7a4b
     - whole sign-off run, SIGNOFF PASS
     - +19.3
     - 0
     - +8.5
     - 44 edges
     - 0
     - 65,015
     - 10,257
   * - `cell_count <cell_count.rst>`_
     - 9aedcee to c6840cb, ten layouts
     - GDS, routed
     - see record
     - see record
     - see record
     - not judged
     - see record
     - 60,969 to 66,864
     - see record
   * - `signoff_freeze <signoff_freeze.rst>`_
     - c6840cb, frozen outline; record at be31715
     - whole sign-off run, SIGNOFF PASS
     - +26.5
     - 0
     - +5.8
     - 58 edges
     - 0
     - 60,969
     - 9,615
   * - `clock_tree_depth <clock_tree_depth.rst>`_
     - 562f988 and 189bb1a, three trees
     - GDS, routed
     - see record
     - see record
     - see record
     - not judged
     - not run
     - 58,189 to 58,517
     - see record
   * - `closure <closure.rst>`_
     - 562f988 to 89740b6, six layouts
     - GDS, routed; whole sign-off run on 562f988
     - +8.2 to +44.0
     - 0
     - -1.4 to +5.0
     - not judged
     - 0 on 562f988
     - 58,517 to 61,553
     - see record
   * - `signoff_frozen <signoff_frozen.rst>`_
     - 89740b6 layout, from clean checkouts of 22535e5 to 18742c8
     - whole sign-off runs; with ``--release`` at 0a5384e 28 checks passed and record failed (four audit figures never recorded); with ``--record`` at fcda5f1 SIGNOFF PASS; with ``--release`` at 18742c8 SIGNOFF PASS (29 checks, record 23 of 23)
     - +44.0
     - 0
     - +5.0
     - 31 edges
     - 0
     - 59,726
     - 9,642
   * - `eco <eco.rst>`_
     - ECO on 89740b6 at df7cad6; sign-off at 53b88a8, 0a5384e, fcda5f1 and 713ba80
     - ECO routed; whole sign-off run with ``--release`` at 713ba80, SIGNOFF PASS
     - +19.8
     - 0
     - +4.9
     - not judged
     - 0
     - 62,838
     - 9,945
   * - `compact <compact.rst>`_
     - derivative, 5321c44 to bb9b5a9, five layouts
     - GDS, routed; partial sign-off runs on run 4
     - +26.1 to +28.7 (flow)
     - 0
     - +2.0 (run 4, sign-off)
     - 89 edges (run 1)
     - 1,322 to 0 router markers
     - 62,498 to 62,902
     - 9,905 (run 4)
   * - `compact <compact.rst>`_, sign-off
     - derivative, clean checkouts of bb9b5a9 and efd4a1e
     - whole sign-off runs: with ``--record`` SIGNOFF PASS (28 checks), with ``--release`` SIGNOFF PASS (29 checks, record 23 of 23)
     - +32.2
     - 0
     - +7.9
     - 89 edges (run 1)
     - 0
     - 62,498
     - 9,778
   * - `1ghz <1ghz.rst>`_, runs 1 and 2
     - speed grade, 101f621, the derivative's settings at 1.0 ns
     - GDS, routed; sign-off slack and electrical on run 1
     - +0.5 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 36 edges
     - 0 router markers
     - 63,524
     - 9,997
   * - `1ghz <1ghz.rst>`_, runs 3 to 6
     - speed grade, skid regions and row shift trials
     - GDS, routed
     - +16.8 to +29.0 (flow)
     - 0
     - not judged
     - 69 to 140 edges
     - 0 router markers (runs 3 and 6; 4 and 5 not kept)
     - not counted
     - not counted
   * - `1ghz <1ghz.rst>`_, run 7
     - speed grade, 4341b62
     - GDS, routed; sign-off slack and electrical
     - +22.1 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 21 edges
     - 0 router markers
     - 64,120
     - 10,016
   * - `1ghz <1ghz.rst>`_, sign-off
     - speed grade, clean checkouts of 4341b62 and b55f33a
     - whole run with ``--record``: 26 passed, power and IR failed on the workload's period; ``--only power,ir --record`` passed at b55f33a
     - +22.1
     - 0
     - +7.7
     - 21 edges
     - 0
     - 64,120
     - 9,874
   * - `1ghz <1ghz.rst>`_, release run
     - speed grade, clean checkout of 77c92d7
     - whole sign-off run with ``--release``: SIGNOFF PASS (29 checks, record 23 of 23)
     - +22.1
     - 0
     - +7.7
     - 21 edges
     - 0
     - 64,120
     - 9,874
   * - `1ghz_spare <1ghz_spare.rst>`_, run 1
     - spare base, workspace before d95c663
     - GDS, routed
     - +18.7
     - 0
     - not judged
     - not read
     - 0 router markers
     - not read
     - not read
   * - `1ghz_spare <1ghz_spare.rst>`_, run 3
     - spare base, d95c663 to d68d7ac (DEF 5ba7c21d)
     - GDS, routed; sign-off partial runs
     - +20.9 (flow); +24.7 at SS on the flow's extraction
     - 0
     - +8.7 at FF on the flow's extraction
     - 22 edges
     - 0 router markers
     - 63,600
     - 9,856
   * - `1ghz_meco <1ghz_spare.rst>`_
     - metal-only ECO on run 3, ac205c8
     - GDS, routed; sign-off partial runs with ``--record``
     - +22.5 (sign-off)
     - 0
     - +8.4 (sign-off)
     - not rerun (50 nets routed again)
     - 0 router markers
     - 63,600 (none added)
     - 9,856
   * - `1ghz_spare <1ghz_spare.rst>`_, sign-off
     - spare base, clean checkout of d68d7ac
     - whole sign-off run with ``--record``: SIGNOFF PASS (28 checks)
     - +22.5
     - 0
     - +8.4
     - 22 edges
     - 0
     - 63,600
     - 9,856
   * - `frozen, mended RTL <mended_rtl.rst>`_
     - 829221d
     - GDS; partial sign-off (17 passed)
     - +44.2 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 67 edges
     - 0 router markers, sign-off DRC 0
     - 66,069
     - 10,760
   * - `kit-update ECO, mended RTL <mended_rtl.rst>`_
     - 829221d
     - ECO to GDS; partial sign-off (23 passed over two runs)
     - +3.6 (sign-off)
     - 0
     - +7.1 (sign-off)
     - not rerun
     - 0 router markers
     - 69,754
     - 11,102
   * - `compact, mended RTL <mended_rtl.rst>`_
     - 829221d
     - GDS; sign-off slack, electrical
     - +30.7 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 250 edges
     - 0 router markers
     - 70,797
     - 11,028
   * - `1ghz, mended RTL <mended_rtl.rst>`_
     - 829221d
     - GDS; sign-off slack, electrical
     - +18.4 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 550 edges
     - 0 router markers
     - 72,530
     - 11,108
   * - `1ghz_spare, mended RTL <mended_rtl.rst>`_
     - 829221d
     - GDS; partial sign-off (22 passed over two runs)
     - +19.4 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 421 edges
     - 0 router markers
     - 74,109
     - 11,373
   * - `1ghz_meco, mended RTL <mended_rtl.rst>`_
     - 829221d
     - metal-only ECO to GDS; sign-off slack, electrical and 10 others
     - +19.6 (sign-off)
     - 0
     - +4.6 (sign-off)
     - not rerun
     - 0 router markers
     - 74,109
     - 11,373
   * - `frozen, request order <request_order_layouts.rst>`_
     - 97bdd23 (built at 3ca033f)
     - GDS; whole sign-off run, SIGNOFF PASS (28 passed)
     - +29.3 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 63 edges
     - 0 router markers
     - 66,241
     - 10,600
   * - `kit-update ECO, request order <request_order_layouts.rst>`_
     - 97bdd23 (built at 3ca033f)
     - ECO to GDS; whole sign-off run at 0c68f75, SIGNOFF PASS (29 passed)
     - +22.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - not measured
     - 0 router markers
     - 69,845
     - 10,952
   * - `compact, request order <request_order_layouts.rst>`_
     - 97bdd23 (built at 3ca033f)
     - GDS; partial sign-off (4 passed)
     - +31.2 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 2,755 edges
     - 0 router markers
     - 70,705
     - 10,983
   * - `compact, macro clock taps <request_order_layouts.rst>`_
     - 97bdd23 (built with the taps)
     - GDS; partial sign-off (4 passed)
     - +36.2 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 2,735 edges
     - 0 router markers
     - 70,998
     - 10,974
   * - `1ghz, request order <request_order_layouts.rst>`_
     - 97bdd23 (built at 3ca033f)
     - GDS; partial sign-off (4 passed)
     - +17.2 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 97 edges
     - 0 router markers
     - 72,028
     - 11,108
   * - `1ghz_spare, request order <request_order_layouts.rst>`_
     - 97bdd23 (built at 3ca033f)
     - GDS; partial sign-off (4 passed)
     - +20.4 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 115 edges
     - 0 router markers
     - 72,329
     - 11,027
   * - `1ghz_meco, request order <request_order_layouts.rst>`_
     - 97bdd23 (built at 3ca033f)
     - metal-only ECO to GDS; partial sign-off (4 passed)
     - +20.3 (sign-off)
     - 0
     - +5.3 (sign-off)
     - not measured
     - 0 router markers
     - 72,329
     - 11,027
   * - `1ghz, balanced tree <request_order_layouts.rst>`_
     - 97bdd23 (built at 3c26b18)
     - GDS; whole sign-off run at 57b2174, SIGNOFF PASS (28 passed)
     - +18.2 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 97 edges
     - 0 router markers
     - 72,028
     - 11,108
   * - `1ghz_spare, balanced tree <request_order_layouts.rst>`_
     - 97bdd23 (built at 3c26b18)
     - GDS; whole sign-off run at 57b2174, SIGNOFF PASS (28 passed)
     - +19.9 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 115 edges
     - 0 router markers
     - 72,329
     - 11,027
   * - `1ghz_meco, balanced base <request_order_layouts.rst>`_
     - 97bdd23 (built at 3c26b18)
     - metal-only ECO to GDS; partial sign-off (4 passed); whole run at af3ffeb failed frozen (a clock via moved on M7)
     - +19.9 (sign-off)
     - 0
     - +2.8 (sign-off)
     - not measured
     - 0 router markers
     - 72,329
     - 11,027
   * - `1ghz_meco, other nets held <request_order_layouts.rst>`_
     - 97bdd23 (ECO script of 7950e5c)
     - metal-only ECO to GDS; whole sign-off run at 7950e5c, SIGNOFF PASS (29 passed)
     - +19.9 (sign-off)
     - 0
     - +2.9 (sign-off)
     - not measured
     - 0 router markers
     - 72,329
     - 11,027
   * - `compact, taps and balanced tree <request_order_layouts.rst>`_
     - 97bdd23 (built with the balance in the derivative's flow)
     - GDS; whole sign-off run at 0c68f75, SIGNOFF PASS (28 passed)
     - +38.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 2,735 edges
     - 0 router markers
     - 70,998
     - 10,974
