# nectarine-cwb

nectarine-cwb is the completion writeback engine of an AI accelerator's coherent-attach link.
It takes 16-byte completion records from eight compute engines, takes ownership of each host completion-queue line over CXL.cache-style channels, merges the records into a 512-line, 4-way cache held in 12 SRAM macros, and pushes each full line to the host as a dirty writeback.
It is one flat block, `nectarine_cwb`, on ASAP7 at 900 MHz, 283.50 x 141.75 um.

![placement](runs/placement.png)

Placement of the frozen layout of the RTL of 97bdd23 (DEF 13e6fb16), drawn by `make placement-image` at 3ca033f.

**Status:** not signed off. The mended RTL (section Mended RTL) removes five defects that every release carries: snoop data lost when more than four snoop reads wait, record counts of released lines dropped when another line takes their way, a bogus flag fixed too early, record-rate dips at round trips within the bounds, and readies still high at the edge where a synchronized reset first acts. All six configurations have been laid out from the current RTL (97bdd23), and partial sign-off runs (slack, electrical, placement, size) pass on all six; the whole runs of all six, from the frozen layout to the metal-only ECO, ended with SIGNOFF PASS and their own checks passed apart from the listed misses. Every layout misses the requirements' size of about 50,000 placed cells, and the mends raise the floorplan utilization above its target in the fixed outline; both misses stand in signoff/pending. The releases listed under Releases stay as they were released, defects included.

**RTL:** frozen at commit 1f7b15a, which fixed one eviction fault that a new bench run found after the first freeze (e96c638), and mended after the releases at 829221d (with the readies' mask at 7ea873e, merged there), at c87556d (a push writes its final tag word when it starts and its entry goes with the write data) and at 97bdd23 (DirtyEvicts alternate with RdOwns while ownership entries have room). The outline was fixed at commit 288474d, and the die was widened to 2:1 at 562f988 with the core unchanged.

## Mended RTL: targets and results

The figures come from the layouts of the RTL of 97bdd23, built in the workspace at 8 threads from 3ca033f (the compact derivative, the speed grade and the spare base from 50ac6ce, with the balance of the routed tree in the derivative's flow and its macro clock buffers on taps, and the metal-only ECO from 7950e5c, whose script holds every net that it does not route again), and judged by partial sign-off runs with `--only slack,electrical,placement,size`; placed cells, utilization and clock spread come from the project's checks (run record "Layouts of the request order").
DEF sha256: frozen 13e6fb16, ECO cadcf404, compact 69f121f5, 1ghz bbfe54cb, 1ghz_spare 373ce9c2, 1ghz_meco 38b8c580.
Paths through the SRAM macros rest on their typical-only timing views, so those figures are estimates.

| target | limit | frozen | ECO | compact | 1ghz | 1ghz_spare | 1ghz_meco | source |
|---|---|---|---|---|---|---|---|---|
| `clk` period | 1.111 ns; 1.0 ns for the speed grade | 1.111 ns | 1.111 ns | 1.111 ns | 1.0 ns | 1.0 ns | 1.0 ns | sign-off slack |
| setup, `func`, SS | 0 | +29.3 ps | +22.8 ps | +38.5 ps | +18.2 ps | +19.9 ps | +19.9 ps | sign-off slack |
| hold, both modes, all corners | 0 | +5.9 ps (FF) | +7.9 ps | +6.3 ps | +8.2 ps | +3.0 ps | +2.9 ps | sign-off slack |
| placed cells | about 50,000 (requirements, Size), 42,500 to 57,500 | 66,241, missed | 69,845, missed | 70,998, missed | 72,028, missed | 72,329, missed | 72,329, missed | own check |
| utilization at the floorplan | 53%; 65% for the derivatives, each within one point | 55.11%, missed | same netlist | 68.09%, missed | 68.10%, missed | 68.10%, missed | same netlist | floorplan check |
| routed utilization | none set | 59.34% | 60.24% | 73.83% | 74.25% | 73.99% | 73.99% | own check |
| `clk` registers at SS: spread, port registers from the mean | 25 ps and 20 ps for the speed grade, 20 and 20 ps for the spare base, none held for the others | 36.6 ps; 17.7 ps | not measured | 16.4 ps; 9.2 ps | 18.5 ps; 8.8 ps | 14.9 ps; 6.6 ps | same tree | `make clock-report` and its forms |
| global-route overflow | none after detailed routing | 63 edges | not measured | 2,735 edges | 97 edges | 115 edges | not measured | flow log; detailed routing ends with no violation in each |
| checks of the partial runs | all pass | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 (DEF 98583967, before the script held the other nets) | sign-off, partial runs |
| whole sign-off run | SIGNOFF PASS | PASS, 28 checks (3ca033f) | PASS, 29 checks (0c68f75) | PASS, 28 checks (0c68f75) | PASS, 28 checks (57b2174) | PASS, 28 checks (57b2174) | PASS, 29 checks (7950e5c) | sign-off, whole runs from clean clones |
| records a cycle at round trips within the bounds | 1.0 | 1.000 at all 1,890 phases swept, with the queues 4 KiB and 32 KiB apart | same RTL | same RTL | same RTL | same RTL | same RTL | directed bench, `make rate-sweep` |
| snoop latency, uncontended / behind one merge | 9 / 13 cycles | 7 / 7 | same RTL | same RTL | same RTL | same RTL | same RTL | bench |
| mutants caught, all and control, by the locked bench | 85%, 70% | 93.3%, 70.0% | same RTL | same RTL | same RTL | same RTL | same RTL | sign-off mutants |
| halt-on-error ECO: spares used, nets routed again | | | | | | | 28, 59 | ECO log |

The compact derivative's macro clock buffers hang on tap buffers, as the speed grade's do: on tree nets directly they made the 300 latest registers of the south hub 50 ps late (80.7 ps of spread), the cause that release 1.1 has.
The speed grade's and the spare base's builder trees spread over 31.6 and 39.8 ps once extracted, against their clock reports' 25 and 20 ps, and the derivative's over 35.5 ps; after detailed routing the derivative's flow, which the other two take, moves tree cells between Vt flavours on extracted arrivals (40 cells in the derivative, 22 in the speed grade, 400 in the spare base), which changes no wire, and both reports pass (run record "Layouts of the request order", section Clock balance after detailed routing).

The frozen layout of this table was signed off in a whole run: `make signoff SIGNOFF_PARTS=frozen SIGNOFF_ARGS=--record` on a clean clone of 3ca033f rebuilt the frozen DEF 13e6fb16 and gave SIGNOFF PASS with 28 checks, the constraint audit included (201 minutes beside layout runs), and wrote runs/signoff.csv (power 65.1 mW on the workload). The project's own checks of the same run passed apart from the listed placed-cell miss: the kit update's wire capacitance, SLVT 1.42%, scan chains and shift, the X check, 11 of 11 four-state runs and every directed run (`runs/signoff_mended/checks_record_3ca033f.txt`, run record "Layouts of the request order"). The kit-update ECO on it was signed off the same way: `make signoff SIGNOFF_PARTS=eco SIGNOFF_ARGS=--record` on a clean clone of 0c68f75 rebuilt the frozen DEF 13e6fb16 and the ECO DEF cadcf404 and gave SIGNOFF PASS with 29 checks, frozen 5 of 5 included (169 minutes), power 65.5 mW; its own checks passed: no banned instance among 171,224, all 12 macros and 99.98% of 42,325 unreplaced cells at their frozen place, SLVT 1.41%, the update's wire capacitance, scan chains and shift, and all 37 directed runs (`runs/signoff_mended/checks_record_0c68f75_eco.txt`). The compact derivative's whole run, `make signoff SIGNOFF_PARTS=compact SIGNOFF_ARGS=--record` on a clean clone of 0c68f75 (its layout built in the same clone first, DEF 69f121f5), gave SIGNOFF PASS with 28 checks (sign-off command 113 minutes), power 65.5 mW; its own checks passed apart from the listed placed-cell (70,998) and floorplan-utilization (68.09%) misses, the clock report gave 16.4 ps of spread and port registers within 9.2 ps of the mean at SS, and all 37 directed runs, 11 four-state runs and the X check passed (`runs/signoff_mended/checks_record_0c68f75_compact.txt`). The speed grade's whole run, `make signoff SIGNOFF_PARTS=1ghz SIGNOFF_ARGS=--record` on a clean clone of 57b2174 (the layout of its build folder, built in a clean clone of 0c68f75, kept by its input stamp, DEF bbfe54cb), gave SIGNOFF PASS with 28 checks (sign-off command 107 minutes), setup +18.2 ps and hold +8.2 ps at 1.0 ns, power 71.6 mW; its own checks passed apart from the listed placed-cell (72,028) and floorplan-utilization (68.10%) misses, the clock report gave 18.5 ps of spread at SS (20.3 ps at FF) against 25 ps and port registers within 8.8 ps of the mean against 20 ps, and all 37 directed runs, 11 four-state runs and the X check passed (`runs/signoff_mended/checks_record_57b2174_1ghz.txt`). The spare base's whole run, `make signoff SIGNOFF_PARTS=1ghz_spare SIGNOFF_ARGS=--record` on a clean clone of 57b2174 (its layout kept the same way, DEF 373ce9c2), gave SIGNOFF PASS with 28 checks (sign-off command 141 minutes), setup +19.9 ps and hold +3.0 ps, power 71.5 mW; its own checks passed apart from the listed placed-cell (72,329) and floorplan-utilization (68.10%) misses: the clock report gave 14.9 ps of spread at SS (17.4 ps at FF) against 20 ps and port registers within 6.6 ps of the mean, the spare check found 40 clusters with 600 spares and 40 tie cells (0.88% of the cells) and every point of the free core within 61.2 um of a spare of each kind (limit 62 um), and all 37 directed runs, 11 four-state runs and the X check passed (`runs/signoff_mended/checks_record_57b2174_1ghz_spare.txt`). The metal-only ECO's whole run, `make signoff SIGNOFF_PARTS=1ghz_meco SIGNOFF_ARGS=--record` on a clean clone of 7950e5c (the spare base rebuilt with DEF 373ce9c2 and the ECO on it, DEF 38b8c580), gave SIGNOFF PASS with 29 checks, frozen 11 of 11 included (sign-off command 98 minutes), setup +19.9 ps and hold +2.9 ps, power 71.5 mW; its own checks passed apart from the listed placed-cell miss (72,329): the halt-on-error bench passed 3 of 3 runs on the patched RTL and failed all 3 on the RTL without the patch, all 37 directed runs passed on the patched copy, the layer report lists only the 59 rerouted nets (M1 to M4, and M5 and M6 where their old wires were taken out), the changed registers keep at least +248.7 ps of setup and +37.7 ps of hold, and the spare check found 28 spares used and 572 left (`runs/signoff_mended/checks_record_7950e5c_1ghz_meco.txt`). Its first whole run, on a clean clone of af3ffeb, failed the frozen check: the router had moved an untouched clock net's wires up to a new via on M7, and the ECO script now holds those wires (run record "Layouts of the request order", section Whole sign-off run of the metal-only ECO).

Earlier RTL: the frozen layouts of 829221d (clean clone of 0acb06b, DEF 0b96ad38) and of c87556d (clean clone of 74401d6, DEF 872afc29) each passed a whole run with SIGNOFF PASS and 28 checks (`runs/signoff_mended/checks_record_0acb06b.txt` and `checks_record_74401d6.txt`, run records "Mended RTL" and "Push entries released at the write data"); the latter's own checks missed the kit update's wire capacitance by 2.37 ps of hold. Those runs stand for their RTL only.

## Release 1.0: targets and results

The frozen column comes from the whole sign-off run of the frozen layout of 89740b6, built by `make signoff` from a clean checkout of fcda5f1 (SIGNOFF PASS), whose figures equal those of the earlier runs from 22535e5 and 0a5384e and of the release run from 18742c8 (SIGNOFF PASS) (run record "Sign-off of the frozen design").
The ECO column comes from the whole sign-off run with `--release` of the ECO on that database, built by `make signoff` from a clean checkout of 713ba80 (SIGNOFF PASS), with the project's ECO checks of the same run; its figures equal those of the partial runs at 53b88a8, 0a5384e and fcda5f1 (run record "Kit-update ECO").
Mutants are counted in the runs at fcda5f1, 713ba80 and 18742c8; the bench case of 6f1026f catches mutant 27, the one survivor of all in the run at 0a5384e.
Paths through the SRAM macros rest on their typical-only timing views, and power and IR drop on the macros' stated power, so those figures are estimates.

| target | limit | frozen | ECO | source |
|---|---|---|---|---|
| core clock `clk`, func, SS 0.63 V 100 C | 1.111 ns | setup slack +44.0 ps | +19.8 ps | sign-off slack |
| hold, both modes, all corners | 0 | +5.0 ps (FF) | +4.9 ps (FF) | sign-off slack |
| shift mode, both clocks | 10 ns | setup slack +4.28 ns | +4.28 ns | sign-off slack |
| engine, link, snoop, ring port budgets | 445, 555, 722 ps, 5 ns | met | met | sign-off sdc and slack |
| uncertainty, derates | 33 / 8 ps, 5% | as specified | as specified | sign-off sdc |
| power on the workload | none set | 64.5 mW | 64.8 mW | sign-off power |
| clock at SS: latency, skew, port skew | none set | 355.7, 26.9, 10.2 ps | 361.7, 26.1, 10.3 ps | sign-off clocks |
| records a cycle, workload | 1.0 | 1.000 | same RTL | bench |
| snoop latency, uncontended / behind one merge | 9 / 13 cycles | 7 / 7 | same RTL | bench |
| SLVT share | at most 28% | 1.12% | 1.14% | own check |
| static IR drop | 2.5% a rail | 1.34% | 1.34% | sign-off ir |
| placed cells | about 50,000 (requirements, Size), 42,500 to 57,500 | 59,726, missed | 62,838, missed | own check |
| tracker entries | 24 to 40 | 24 | 24 | specification, Size |
| die, 2:1 | 39,800 to 40,200 um2 | 283.50 x 141.75 um, 40,186 um2 | unchanged | sign-off goals, floorplan check |
| utilization at the floorplan | 53% | 52.49% of the scan-inserted netlist, core 279.18 x 139.59 um | unchanged | floorplan check |
| routing layers | signals M1 to M7 | M2 to M7, M8 and M9 power only | same | sign-off routing, floorplan check |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | sign-off drc, lvs, routing |
| coverage, lines and branches | 90% | 98.9%, 98.2% | same RTL | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 100%, 90% | same RTL | sign-off mutants |
| instances the kit update bans | none after the ECO | 21,665 (reported) | 0 | own check |
| unreplaced cells at their frozen place, macros | at least 90%, all 12 |  | 100% of 38,061, 12 of 12 | own check, sign-off frozen |
| kit update's wire capacitance | met | what-if met at both corners | extracted with the scaled rules | own check, sign-off slack |

The design is one level, so flat timing across a hierarchy does not apply.

## Releases

Each release is named by its commit; the repository holds no release tags.
Every release carries the five defects that the mended RTL removes (section Mended RTL), and none is signed off against the requirements' size, which every layout misses; their sign-off runs held the placed cells to plans that were taken from earlier layouts.

| release | configurations | commit | sign-off |
|---|---|---|---|
| 1.0 | frozen design and kit-update ECO (signoff/nectarine_cwb.toml, nectarine_cwb_eco.toml) | 18742c8 | `--release` runs: SIGNOFF PASS, 29 and 30 checks (see Release 1.0) |
| 1.1 | compact derivative (nectarine_cwb_compact.toml) | efd4a1e | `--release` run: SIGNOFF PASS, 29 checks (see Compact derivative) |
| 1.2 | speed grade `1ghz` (nectarine_cwb_1ghz.toml) | 77c92d7 | `--release` run: SIGNOFF PASS, 29 checks (see Speed grade) |
| 1.3 | spare-cell base `1ghz_spare` and halt-on-error ECO `1ghz_meco` | not released | see Spare cells and a metal-only change |
| none yet | all six configurations on the mended RTL | 97bdd23 and later | whole runs with `--record`, SIGNOFF PASS: frozen (clean clone of 3ca033f), ECO and compact (0c68f75), 1ghz and 1ghz_spare (57b2174), 1ghz_meco (7950e5c) (see Mended RTL: targets and results) |

## Using it

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, KLayout, SymbiYosys for the mutant proofs, and the synthesis, layout, simulation and equivalence tools that tools/README.rst lists with their versions and steps.

| command | does |
|---|---|
| `make ci` | the test command that CI runs (from `.ci/run`): sign-off's lock, design, bench, mutants and coverage checks, synthesis, layout through global placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan check with its fault cases; beside them, in two groups, the compact derivative's and the speed grade's synthesis, layout through global placement, `signoff run --early` and floorplan check, the locked bench and the halt-on-error bench on the patched RTL (with that bench failing on the RTL without the patch), the directed bench on the RTL and on the patched copy, and the spare base through spare insertion and placement with the spare check and its fault case |
| `make place` | synthesis and layout through placement into build/ |
| `make signoff` | the frozen layout to GDS, the kit-update ECO on it, the compact derivative, its speed grade, the spare-cell base and the metal-only ECO on it, the whole sign-off run and the project's own checks on each (outside CI); `SIGNOFF_PARTS` names some of `frozen`, `eco`, `compact`, `1ghz`, `1ghz_spare` and `1ghz_meco`, and `SIGNOFF_ARGS=--record` or `--release` goes to the sign-off command |
| `make eco` | the kit update built from the installed kit, and the ECO on the routed frozen database |
| `make compact-TARGET` | any target on the compact derivative, in build/compact/ (`compact-place`, `compact-final-def`, `compact-checks-routed`, `compact-clock-report`) |
| `make 1ghz-TARGET` | any target on the speed grade, in build/1ghz/ (`1ghz-final-def`, `1ghz-checks-routed`, `1ghz-clock-report` with its skew limits, `1ghz-period-budget`, `1ghz-port-hold-report`); `make clock-skew-fault` shows the skew check failing on release 1.1's tree |
| `make 1ghz_spare-TARGET` | any target on the spare-cell base, in build/1ghz_spare/ (`1ghz_spare-final-def`, `1ghz_spare-spare-check` with `SPARE_CHECK_DB=6_final.odb` after routing, `1ghz_spare-spare-check-fault`) |
| `make meco` | release 1.3's halt-on-error change in metal alone on the routed spare base, into build/1ghz_meco/; `make 1ghz_meco-TARGET` runs any report or check on it, `make meco-layer-report` and `make meco-path-report` give the layers it changed and its new paths |
| `make halt-bench` | the halt-on-error bench on the patched RTL; `make halt-bench-fault` shows it failing on the RTL without the patch |
| `make directed-bench` | the directed runs at the ports for the five mended rules, at 24 and 40 tracker entries (`meco-directed-bench` on the halt-on-error copy); a run listed in tests/directed/pending is printed as open |
| `make 1ghz-clock-wire-rc` | R and C per micron of the routed clock tree by level, against the price of the builder's estimate |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of each mode) of the frozen, the ECO, the compact, the 1ghz, the 1ghz_spare and the 1ghz_meco database into build/views/, each view checked; `VIEW_DATABASES` names some of them, and `make views-fault` shows the checks failing on damaged views |
| `make sweep` | the bench's random runs over 300 seeds (`SWEEP_SEEDS`), outside CI |
| `make proofs` | the proofs that the reset mutants of `push_pulled` and of the pseudo-LRU bits change no output (outside CI, 25 to 45 minutes) |
| `make model` | the Murphi protocol models (outside CI; installs rumur) |
| `make checks-rtl`, `make bench-4state` | no unknown control output after reset, and every bench run in the four-state simulator |

The ECO script is eco/eco.tcl with eco/replacements.tcl, and release 1.3's metal-only change is eco/halt_on_error/ with eco/spare_patch.py; they are part of the hand-off.
build/ is best a link to a folder outside the checkout, since a layout run writes a few GB. A saved layout is kept as long as the content and the paths of its inputs are unchanged, so a checkout at another path builds it again.

## Release 1.0

Release 1.0 is commit 18742c8.
Both configurations passed `signoff run --release` in whole runs made by `make signoff` from clean checkouts beside the project's workspace, with the lock check and the project's own checks passing in the same runs:

| configuration | commit of the run | result | run record |
|---|---|---|---|
| frozen, signoff/nectarine_cwb.toml | 18742c8 | SIGNOFF PASS, 29 checks, record 23 of 23 | "Sign-off of the frozen design", Release run on the complete record |
| ECO, signoff/nectarine_cwb_eco.toml | 713ba80 | SIGNOFF PASS, 30 checks, record 23 of 23, frozen 5 of 5 | "Kit-update ECO" |

Between 713ba80 and 18742c8 only this README and the run records changed, so the ECO's release run holds for the inputs of 18742c8.
The release was made with no pending row.
`make views` writes the hand-off views of both databases into build/views/, and doc/integration.rst describes them.

## Compact derivative

The compact derivative is the same RTL on the updated kit in a 2:1 die of 256.50 x 128.25 um, 18.1% below release 1.0's (specification, section Compact derivative).
It keeps the ports, their edges and order, the 12 macros, both clocks and modes and every target, uses the kit update's ban and scaled wire capacitance from synthesis on, and needs no ECO.
Its settings are in flow/compact/ and its sign-off configuration is signoff/nectarine_cwb_compact.toml.

The column comes from the whole sign-off run with `--record` of its layout, built by `make signoff SIGNOFF_PARTS=compact` from a clean checkout of bb9b5a9, which gave SIGNOFF PASS with 28 checks, the constraint audit included, while the project's own checks of the derivative passed (run record "Compact derivative").
Paths through the SRAM macros, power and IR drop are estimates, as for 1.0.

| target | limit | compact | 1.0 frozen | source |
|---|---|---|---|---|
| die, 2:1 | at most 33,000 um2 | 256.50 x 128.25 um, 32,896 um2 | 40,186 um2 | sign-off goals, floorplan check |
| core, utilization at the floorplan | about 65% | 252.18 x 126.09 um, 64.83% of the scan-inserted netlist | 52.49% | floorplan check |
| routed utilization | none set | 70.07% | 56.46% | own check |
| placed cells | about 50,000 (requirements, Size), 42,500 to 57,500 | 62,498, missed | 59,726, missed | own check |
| setup, `func`, SS | 1.111 ns | +32.2 ps | +44.0 ps | sign-off slack |
| hold, both modes, all corners | 0 | +7.9 ps (FF) | +5.0 ps | sign-off slack |
| static IR drop | 2.5% a rail | 1.33% | 1.34% | sign-off ir |
| power on the workload | none set | 64.8 mW (clock 4.74 mW) | 64.5 mW (clock 4.67 mW) | sign-off power |
| clock at SS: latency, skew, port skew | none set | 339.5, 43.1, 20.4 ps | 355.7, 26.9, 10.2 ps | sign-off clocks |
| clock tree levels to every register | none set | 9 | 10 to 12 | `make compact-clock-tree-report` |
| hold buffers | none set | 4,880 | 5,541 | `make compact-hold-class-report` |
| SLVT share | at most 28% | 1.30% | 1.12% | own check |
| instances the kit update bans | none | 0 | 21,665 (reported) | own check |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | sign-off drc, lvs, routing |
| coverage, mutants | 90%; 85% and 70% | 98.9% and 98.2%; 100% and 90% | same | sign-off coverage, mutants |
| records a cycle, snoop latency | 1.0; 9 and 13 cycles | 1.000; 7 and 7 | same | bench |

Release 1.1 is commit efd4a1e.
`make signoff SIGNOFF_PARTS=compact SIGNOFF_ARGS=--release` from a clean checkout of efd4a1e, beside the project's workspace so that the lock compares, rebuilt the same layout (DEF sha256 3a0da13c, as at bb9b5a9) and gave SIGNOFF PASS with 29 checks, record 23 of 23, the constraint audit included (lines in runs/compact/checks_release.txt).
The project's checks passed in the same run (floorplan, placed cells, utilization, SLVT, banned instances, scan chains and shift, wire cap, X check, 11 of 11 four-state bench runs).
Between efd4a1e and this commit only documents and run records changed.

Release 1.0's frozen and ECO DEFs rebuild unchanged with the derivative in the project: `make final-def eco` from a clean checkout of ae00ee3 gave the frozen DEF with sha256 15b4ba68 and the ECO DEF with a83ae96e, as at 18742c8.

## Speed grade

The speed grade `1ghz` is the compact derivative with `clk` at 1.0 ns (specification, section Speed grade).
It keeps the frozen RTL, the compact outline, ports, macros, kit update and every other target; the link and snoop budgets follow the period (500 and 650 ps) and the engine budget stays 445 ps.
Its settings are in flow/1ghz/, its sign-off configuration is signoff/nectarine_cwb_1ghz.toml, and `make 1ghz-TARGET` runs any target on it.
Against the derivative it places the tag macros by a pin-edge rule derived from the track grid, holds each engine port's skid registers under its pins with the macro row 4.32 um north for a taller south band, and drives the macro clock buffers from taps, which removed the cause of 1.1's clock skew (run record "Speed grade").

Release 1.2 is commit 77c92d7.
`make signoff SIGNOFF_PARTS=1ghz SIGNOFF_ARGS=--release` from a clean checkout of 77c92d7, beside the project's workspace so that the lock compares, rebuilt the speed grade's layout (DEF sha256 ea62a088, as at 4341b62) and gave SIGNOFF PASS with 29 checks, record 23 of 23, the constraint audit included (155 minutes in all; lines in runs/1ghz/checks_release.txt).
The project's checks passed in the same run (floorplan, placed cells, utilization, SLVT, banned instances, scan chains and shift, wire cap, X check, 11 of 11 four-state bench runs, register spread and port spread).
The record in runs/signoff.csv comes from the earlier whole run with `--record` at 4341b62, which failed power and IR drop only because its workload still ran the bench at 1.111 ns, and from `--only power,ir --record` at b55f33a with the workload at 1.0 ns (runs/1ghz/checks_record.txt); the release run's figures equal that record.
Between 77c92d7 and this commit only documents, run records and a report of port hold (`make port-hold-report`) changed.

The column comes from the release run at 77c92d7, and the clock-tree and hold-buffer figures from the project's reports in the same `make signoff`.

| target | limit | 1ghz | compact (1.1) | source |
|---|---|---|---|---|
| `clk` period | 1.0 ns | 1.0 ns | 1.111 ns | sign-off slack |
| setup, `func`, SS | 0 | +22.1 ps | +32.2 ps | sign-off slack |
| hold, both modes, all corners | 0 | +7.7 ps (FF) | +7.9 ps (FF) | sign-off slack |
| die, 2:1 | at most 33,000 um2 | 256.50 x 128.25 um, 32,896 um2 | same | sign-off goals, floorplan check |
| utilization at the floorplan, routed | about 65%; none set | 64.86%, 70.37% | 64.83%, 70.07% | floorplan check, own check |
| placed cells | about 50,000 (requirements, Size), 42,500 to 57,500 | 64,120, missed | 62,498, missed | own check |
| SLVT share | at most 28% | 6.84% | 1.30% | own check |
| static IR drop | 2.5% a rail | 1.50% | 1.33% | sign-off ir |
| power on the workload | none set | 71.0 mW (clock 5.69 mW) | 64.8 mW (clock 4.74 mW) | sign-off power |
| clock at SS: latency, skew, port skew | none set | 341.9, 22.9, 12.2 ps | 339.5, 43.1, 20.4 ps | sign-off clocks |
| `clk` registers at SS: spread, port registers from the mean | 25 ps; 20 ps | 24.2 ps; 12.8 ps | 41.3 ps; 19.8 ps | `make 1ghz-clock-report` |
| clock tree levels to every register | none set | 7 to 8 | 9 | `make 1ghz-clock-tree-report` |
| hold buffers: input port / register / scan / macro | none set | 6,026: 4,624 / 572 / 712 / 118 | 4,880: 3,265 / 761 / 709 / 145 | `make 1ghz-hold-class-report` |
| global route, gcell edges over capacity | none | 21 (none at the south edge) | 178 | flow log |
| instances the kit update bans | none | 0 | 0 | own check |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | sign-off drc, lvs, routing |
| coverage, mutants | 90%; 85% and 70% | 98.9% and 98.2%; 100% and 90% | 98.9% and 98.2%; 100% and 90% | sign-off coverage, mutants |
| records a cycle, snoop latency | 1.0; 9 and 13 cycles | 1.000; 7 and 7 | 1.000; 7 and 7 | bench |

Worst paths at 1.0 ns, before and after (`scripts/period_budget.tcl`, flow extraction at SS): release 1.1's layout missed by 54.1 ps on the tag compare (`u_tag_pipe.p2_set` to `p3_word`); the speed grade's worst are the snoop inputs with +19.7 ps (`snp_req_line` to `u_snoop.pin_line`), and its worst register-to-register group has over 41 ps.

## Spare cells and a metal-only change

Release 1.3 is being closed in two configurations (specification, sections Spare cells and Halt on error).
The layouts, figures and runs of this section are those of the RTL before the mends, which carries the five defects; the same two configurations laid out from the mended RTL are in section Mended RTL.

- `1ghz_spare`: the speed grade with 40 clusters of 15 spare cells and a tie cell each (600 spares and 40 tie cells, 1.01% of the cells of release 1.3's layout and 0.88% of the current RTL's), placed after global placement at the control units' registers and spread over the free core. It keeps the frozen RTL, the speed grade's settings, limits, outline, pins, macros, kit update and 1.0 ns clock. Settings in flow/1ghz_spare/, sign-off configuration signoff/nectarine_cwb_1ghz_spare.toml.
- `1ghz_meco`: CTRL bit 2, halt on error (interface, section Halt on error), added to the routed spare base in metal alone by `make meco`: the patched RTL (eco/halt_on_error/rtl.patch, applied to a copy) is synthesized onto the spare masters, its changed cones are mapped onto 22 free spares, and the changed nets are routed again. Sign-off configuration signoff/nectarine_cwb_1ghz_meco.toml, whose frozen check starts from the spare base's DEF and holds cells, fill, pins, pin order, outline and the layers M7 to M9 with V6 to V9.

The figures come from the layouts of 5ba7c21d (spare base DEF) and its ECO, built in the workspace at the commit that added this section (run record "Spare cells and a metal-only change"); the sign-off runs are listed below.
Paths through the SRAM macros, power and IR drop are estimates, as for the earlier releases.

Sign-off runs so far:

- `1ghz_spare`: a whole run with `--record`, `make signoff SIGNOFF_PARTS=1ghz_spare SIGNOFF_ARGS=--record` from a clean checkout of d68d7ac beside the workspace, rebuilt the layout (DEF 5ba7c21d) and gave SIGNOFF PASS with 28 checks, the constraint audit included (runs/1ghz_spare/checks_record.txt). Its project checks had passed for the floorplan (supplies included), SLVT, utilization, placed cells, banned instances, scan chains and the 64-bit shift when this was landed; the wire-capacitance what-if, the four-state runs, the clock reports and the spare check of that run were still running and are not counted here (the same checks passed in the workspace on the same DEF: clock report, spare check). The record is in runs/signoff.csv; the `--release` run is still to be made.
- `1ghz_meco`: two partial runs with `--record` in the workspace on its layout (ac205c8 to bd66885), which between them ran every check: all but the constraint audit gave 25 passed, frozen 11 of 11 included, and the audit (exceptions, constrained, clocks, sdc) passed after 178 minutes (runs/1ghz_meco/checks_record.txt). No whole run has been made, so the ECO is not signed off. This ECO was routed by the script as it stood before 7950e5c, which left the router free to move other nets.

| target | limit | 1ghz_spare | 1ghz_meco | source |
|---|---|---|---|---|
| `clk` period | 1.0 ns | 1.0 ns | 1.0 ns | sign-off slack |
| setup, `func`, SS | 0 | +22.5 ps | +22.5 ps | sign-off slack |
| hold, both modes, all corners | 0 | +8.4 ps (FF) | +8.4 ps (FF) | sign-off slack |
| setup at SS and hold at FF on the flow's extraction | 0 | +24.7 ps, +8.7 ps | +24.7 ps, +8.7 ps; the changed registers' worst +323.7 ps and +45.9 ps | `make meco-path-report` |
| power on the workload, static IR drop | none set; 2.5% a rail | 70.8 mW (clock 5.42 mW), 1.50% | 70.8 mW (clock 5.42 mW), 1.50% | sign-off power, ir |
| cells added, removed, resized, moved by the ECO | none | | 0, 0, 0, 0 | sign-off frozen |
| placed cells | about 50,000 (requirements, Size), 42,500 to 57,500 | 63,600, missed | 63,600 (no instance added), missed | own check |
| SLVT share | at most 28% | 6.98% | 6.98% | own check |
| `clk` registers at SS: spread, port registers from the mean | 20 ps; 20 ps | 16.1 ps; 7.8 ps | same tree | `make 1ghz_spare-clock-report` |
| spares: clusters, cells, largest distance to one of each kind | 40; about 1%; 62 um | 40; 600 and 40 tie cells, 1.01%; 58.4 to 59.9 um | 22 used, 578 left | `make 1ghz_spare-spare-check` |
| masks changed by the ECO | only those the change needs | | M1 to M6, V1 to V5 | `make meco-layer-report`, sign-off frozen |
| nets routed again | | | 50 (22 new) | ECO log |
| halt-on-error bench | passes; fails on the frozen RTL | | 3 of 3 runs pass; all 3 fail on the frozen RTL | `make halt-bench`, `make halt-bench-fault` |

## Documents

- doc/specification.rst: the plan with its pipeline, protocol rules, size, floorplan and clocking
- doc/interface.rst: ports, link protocol, conflicts and their outcomes, registers, resets, throughput and latency
- doc/integration.rst: the hand-off views and what chip integration needs to know: pins, clocks, resets, scan, power, and the changes at the ECO
- doc/design_review.rst: the review findings and what covers each
- runs/runs.rst: the layout runs and their records
- tools/README.rst: the tools and which one runs each step

## Open

- Placed cells: every layout misses the requirements' size of about 50,000 (42,500 to 57,500 in the project's check): the current RTL's frozen layout has 66,241, the compact derivative 70,998, the speed grade 72,028 and the spare base 72,329. The count by unit (specification, section Size) is the cause: flops as wide as the ports, an inverter behind many scan flops, hold buffers on port paths and clock gate copies, and since the mends the released-line table and a third write-queue entry in front of each data macro. Three attempts on the frozen design did not bring it within 15%, so the miss stands in signoff/pending and the design is not signed off.
- Floorplan utilization: the outline was fixed at RTL freeze, and the mends after it fill the frozen core to 55.11% at the floorplan against 53%, the compact core to 68.09% and the speed grade's to 68.10% against 65%, each checked within one point; listed in signoff/pending.
- Record rate: a push writes its line's final tag word when it starts, and its push entry is released at the write data (run record "Push entries released at the write data"). While at least 12 ownership entries are free, a DirtyEvict that has waited a cycle goes ahead of the RdOwns, so the two alternate on the request channel (same record, section Request order at short RdOwn round trips). `make rate-sweep` (RdOwn round trips from 4N - 8 down to 16, DirtyEvict from 4N - 16 to 4N - 32 in steps of 2, at 24 and 40 entries) gives one record a cycle at all 1,890 phases, and so does every DirtyEvict round trip in steps of one at 24, 32 and 40 entries. The sweep gives the same with the queues 4 KiB and 32 KiB apart at both sizes.
- Bogus flag timing: a snoop's mark reaches the link a cycle after P3 sets it, so push data loaded in that cycle can be first offered unmarked in the first cycle of the snoop's `snp_rsp_valid`; the interface promises the mark from the second cycle (design review D7, found by reading, not run as a directed case).
- Released-line table: it keeps the counts of 16 released lines whose ways other lines took; when a seventeenth must be kept, the oldest count is dropped and that line's later records start a new count, so it is pushed only at an eviction or flush (interface, Line states; design review M2). No bounded table keeps every count. The drop is not counted anywhere that software can read.
- The pipeline model takes data writes in decision order, so it does not check the order of line reads and fills at the write queues, and `make model` runs its released-line configuration without snoops, because with one snoop it takes 508 s. Its GO writes also wait while P4 writes their way or P3 hits it, which the RTL's do not, and it always finds a free ownership entry, where the RTL flags one a cycle ahead (specification, Protocol models; design review M9).
- Mutants on the mended RTL: the locked bench alone catches all 93.3% and control 70.0%, exactly the control bar, which is what binds at a release. With the directed bench the sign-off's count is all 100% and control 85% (17 of 20); its runs `released_count +case=returned`, `way_choice` and `record_hold` catch survivors 9, 91, 98 and 103. Survivor 105 (slice 1's record valid set during reset) loads only a queue entry that no output reads before a real write counts it, so no test can show it; no proof of that is written.
- Global routing of the current layouts overflows 63 gcell edges in the frozen design, 2,735 in the compact derivative (705 on M2, 897 on M4, 1,130 on M6), 97 in the speed grade and 115 in the spare base; detailed routing clears them all, and where the compact derivative's lie was not traced.
- Kit update's wire capacitance: the frozen layout of the current RTL meets setup and hold at both corners under the update's capacitance (own check `wire_cap`); the hold margin of 15 ps was set for the frozen extraction alone, and the frozen layout of c87556d missed that check by 2.37 ps of hold.
- Clock tree of the frozen layout: `clk` insertion from 338.6 to 375.2 ps at SS (36.6 ps, against 23.9 ps in release 1.0), port registers from -13.0 to +17.7 ps of the mean, within the 20 ps of the specification's section Clock tree; the latest registers are gated flops of the tracker's push entries in the north hub. The frozen design's clock report holds no limit, and the macro clock taps were not tried on it.
- Mutants 96 (a reset branch of `push_pulled`) and 106 (the pseudo-LRU reset value inverted) survive the sign-off run's draw on the mended RTL (94 and 104 on the releases' RTL). `make proofs` showed on the releases' RTL that neither changes an output, with `scan_en` low and from every register at zero (specification, Way choice); its tag-pipeline proof reads the released-line table and holds its state equal in both copies. `make proofs` passed on the mended RTL at 68d6daf and again with the push released at its write data: both mutant proofs and the tracker proof by k-induction, and each broken variant ended undecided as expected. On the request order of 97bdd23, whose tracker has one more output (`own_room`), the mutant-94 miter compares that output too, and `make proofs` passes: both mutant proofs and the tracker proof by k-induction, both broken variants undecided (33 minutes at `-j4`).
- The clock tree still has 10 to 12 levels where its sinks need about six, because the tree builder pads the paths to plain flops to match the gated ones (run record "Clock tree depth").
- Setup at SS after the kit-update ECO is +22.8 ps at sign-off on the current RTL (+10.9 ps on c87556d, +3.6 ps on 829221d, +19.8 ps in release 1.0), and its hold +7.9 ps; the ECO's repair stops once setup is met on its own extraction.
- The constraint audit of the sign-off command takes 99 to 126 minutes of a whole run on this design when the machine is otherwise quiet, took 141 minutes in the ECO's run beside three layout builds, 113 minutes in the compact derivative's run with the machine otherwise quiet, 107 minutes in the speed grade's with only two syntheses and a metal-only ECO beside its first half hour, 141 minutes in the spare base's with the machine otherwise quiet, 98 minutes in the metal-only ECO's with CI's run beside its first 20 minutes, and 181 minutes beside layout runs and partial runs, so each whole run takes two to three and a half hours (run records "Sign-off of the frozen design" and "Layouts of the request order").
- Compact derivative: the extracted clock tree has 43.1 ps of skew and 20.4 ps of port skew at SS, against 26.9 and 10.2 ps in 1.0. The cause was traced on the speed grade's work: four macro clock buffers hung on one upper tree net slow 300 registers of the west slice by 30 ps (run record "Speed grade"). Release 1.1 stays as released; the speed grade and the derivative's layouts of the current RTL fix it with macro clock taps, and the balance of the routed tree brings the latter to 16.4 ps with port registers within 9.2 ps of the mean.
- Compact derivative: the tree has nine levels to every register. The fanout-1 buffers that balance plain flops against gated ones stay, because no setting tried removed them within the skew bound (run record "Compact derivative").
- Compact derivative: the tag columns stand 36 nm off the hub's centre so that their pins meet the tracks as in 1.0. The rule behind it was found on the speed grade's work (an M5 track 2 to 10 nm inside a tag pin's edge draws a via whose pad reaches the supply pins; specification, Speed grade), and the speed grade places the tag macros by it; release 1.1 keeps its shift.
- Compact derivative: global routing overflows 178 gcell edges (205 on its run 4) in the south band where the middle ports meet the arbiter; detailed routing clears them. The speed grade's skid regions and taller south band leave 21, none at the south edge.
- Compact derivative, speed grade and spare base: their spread meets the specification only through the Vt balance after detailed routing (16.4, 18.5 and 14.9 ps at SS); the builder's tree alone spreads over 35.5, 31.6 and 39.8 ps once extracted. The balance moves 400 cells in the spare base and lowers its hold slack at sign-off from +4.7 to +3.0 ps (+2.9 ps after the metal-only ECO), since the hold repair ran on the tree before the moves. The frozen design, whose clock report holds no limit and whose flow has neither taps nor the balance, spreads over 36.6 ps at SS.
- Speed grade: the project's measure of register spread is 24.2 ps at SS, within the 25 ps that the specification sets for the speed grade (section Speed grade, with its reason) but not the 20 ps of the section Clock tree, which the speed grade keeps for its port registers (12.8 ps). The extracted upper levels differ from the builder's estimate by 11 to 21 ps, and neither a tighter builder bound, the router's tree repair nor a trunk built by script brought the spread under 20 ps.
- Speed grade: the builder's tree keeps its fanout-1 padding (7 to 8 levels); the trunk trial removed it but left 53 ps of skew.
- Speed grade: hold buffers on input-port paths rose to 4,624 from 1.1's 3,265, 1,089 of them on engine inputs. `make 1ghz-port-hold-report` shows the same hold requirement at FF as in 1.1 but about 10 ps more surplus slack on every port group; the extra buffers came from the repair after global routing, whose estimate put the port registers later against the mean than extraction does (run record "Speed grade"). No stage removes the surplus against the extraction.
- Speed grade: its worst paths are the snoop inputs (+19.7 ps on the flow's extraction), each carrying up to 88 ps of hold delay after its fan-out.
- Release 1.3 is not released. A release needs a whole `--release` run of each configuration (about 2.6 hours each, most of it the constraint audit), after a record of its figures; see Spare cells and a metal-only change for the runs made so far.
- Release 1.3: the flop that holds CTRL bit 2 is a spare DFFHQNx1 on no scan chain, so that bit is not tested by scan.
- Release 1.3: the ECO changes M5 and M6 as well as M1 to M4, because the router routes again the whole of each net whose pins change, and eight of the 28 existing nets it touched had wire there (run record "Spare cells and a metal-only change"). M7 to M9 and V6 to V9 are unchanged.
- Release 1.3: the tree builder of this flow does not read the clock-wire price, so pricing its wires at the routed trunk's measured R and C (15.9 ohm/um and 0.138 fF/um, against M5's 19.3 and 0.180) changed nothing in the tree. The spare base meets the 20 ps of the section Clock tree (16.1 ps at SS), but its first run spread over 28.9 ps: the spread moves by several picoseconds with any change of the sinks.
- Release 1.3: the largest distance from a point of the core to a spare is 58 to 60 um, in the 16 um slice channels, which the clusters must not enter.
- Release 1.3: the halt-on-error bench is an `[[extra_bench]]` of the ECO's configuration, which sign-off counts in coverage and mutants but does not run in its bench check, nor at a release; CI and `make signoff` run it by `make halt-bench`.

Every layout is built at 8 threads, the count that `make signoff` uses, and repeats exactly at that count: `make signoff SIGNOFF_PARTS=frozen` on clean clones of 0acb06b, 74401d6 and 3ca033f built the frozen DEFs 0b96ad38, 872afc29 and 13e6fb16 of the workspace, and the speed grade, the spare base and its ECO rebuilt their DEFs (bbfe54cb, 373ce9c2, 98583967) after the balance script moved into the derivative's flow. With an empty build folder, clean clones of af3ffeb and 7950e5c rebuilt the spare base's DEF 373ce9c2 from synthesis, and the metal-only ECO on it gave 98583967 with the earlier script and 38b8c580 with that of 7950e5c.
CI (`.ci/run` with an empty HOME) was last run on a clean clone of 7950e5c (22 of 22 steps, 20 minutes); the later commits change documents and run records only.
Each release rebuilds from a clean checkout of its own commit: `make final-def eco compact-final-def 1ghz-final-def` from d68d7ac gave the frozen DEF 15b4ba68, the ECO DEF a83ae96e, the compact DEF 3a0da13c and the speed grade's DEF ea62a088 (sha256), those of releases 1.0 to 1.2.
