PASS  lock         1 of 1 items passed, 0 s
N/A   rebuilt      no [[rebuilt]] view is listed
N/A   antenna      the kit has no antenna rules
PASS  placement    4 of 4 items passed, 108 s
PASS  size         2 of 2 items passed, 116 s
PASS  design       14 of 14 items passed, 140 s
PASS  structure    7 of 7 items passed, 148 s
PASS  grid         7 of 7 items passed, 170 s
PASS  bench        15 of 15 items passed, 190 s
PASS  macros       11 of 11 items passed, 215 s
PASS  coverage     3 of 3 items passed, 293 s
PASS  crossings    7 of 7 items passed, 362 s
PASS  equiv        6 of 6 items passed, 408 s
PASS  parasitics   3 of 3 items passed, 455 s
PASS  electrical   13 of 13 items passed, 458 s
PASS  slack        36 of 36 items passed, 496 s
PASS  corners      14 of 14 items passed, 505 s
PASS  frozen       5 of 5 items passed, 571 s
PASS  mutants      2 of 2 items passed, 590 s
PASS  rtl          6 of 6 items passed, 665 s
PASS  lvs          7 of 7 items passed, 778 s
PASS  power        4 of 4 items passed, 1084 s
PASS  gatesim      22 of 22 items passed, 1136 s
PASS  routing      5 of 5 items passed, 1346 s
PASS  ir           2 of 2 items passed, 1353 s
PASS  drc          3 of 3 items passed, 1412 s
PASS  exceptions   3 of 3 items passed, 6997 s
PASS  clocks       16 of 16 items passed, 6998 s
PASS  constrained  19 of 19 items passed, 6998 s
PASS  sdc          21 of 21 items passed, 7002 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        4 of 4 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       23 of 23 items passed, 0 s
SIGNOFF PASS nectarine_cwb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

project checks in the same make signoff:
PASS kit_update: 120 banned cells, capacitance 1.10 on M1 to M4 and 1.05 on M5 to M7, resistance unchanged
PASS kit_ban: repair resized 7 and 3 cells and picked no banned master
PASS banned_instances: none among 163719 instances
PASS eco_placement: all 12 macros unmoved, 100.00% of the 38061 unreplaced cells at their frozen place
PASS slvt_share: 1.14% of 62838 cells are SLVT (at most 28%)
PASS scan_chains: 8 chains traced, 15788 flops
PASS scan_shift: 64 bits through each of 8 chains, longest 2234 flops
PASS wire_cap: setup and hold met at slow and fast with the update's wire capacitance (extract)
