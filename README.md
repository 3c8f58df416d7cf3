# nectarine-cwb

nectarine-cwb is the completion writeback engine of an AI accelerator's coherent-attach link.
It takes 16-byte completion records from eight compute engines, takes ownership of each host completion-queue line over CXL.cache-style channels, merges the records into a 512-line, 4-way cache held in 12 SRAM macros, and pushes each full line to the host as a dirty writeback.
It is one flat block, `nectarine_cwb`, on ASAP7 at 900 MHz.

![layout](runs/layout.png)

**Status: not signed off.** The sign-off command gives SIGNOFF PASS on the frozen routed design (layout of commit c6840cb, recorded at be31715, run record "Sign-off at freeze"), but the project's own count of placed cells misses its target after three attempts, as listed below and in signoff/pending.

**RTL freeze:** the RTL of commit e96c638, unchanged since. The outline was fixed from it at commit 288474d. An RTL change now needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the whole sign-off runs of the frozen layout, built by `make signoff` from a clean checkout of c6840cb (run record "Sign-off at freeze"), unless a row names another run.
Paths through the SRAM macros rest on their typical-only timing views, and power and IR drop on the macros' stated power, so those figures are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock `clk`, func, SS 0.63 V 100 C | 1.111 ns | setup slack +26.5 ps | sign-off slack |
| hold, both modes, all corners | 0 | +5.8 ps (FF) | sign-off slack |
| shift mode, both clocks | 10 ns | setup slack +4.4 ns | sign-off slack |
| engine, link, snoop, ring port budgets | 445, 555, 722 ps, 5 ns | met | sign-off sdc and slack |
| uncertainty, derates | 33 / 8 ps, 5% | as specified | sign-off sdc |
| records a cycle, workload | 1.0 | 1.000 | bench |
| snoop latency, uncontended / behind one merge | 9 / 13 cycles | 7 / 7 | bench |
| SLVT share | at most 28% | 5.1% | own check |
| static IR drop | 2.5% a rail | 1.34% | sign-off ir |
| placed cells | about 50,000 | 60,969 (open) | own check |
| tracker entries | 24 to 40 | 24 | run record "Placement at 24 tracker entries" |
| utilization at the floorplan | 53% | 52.92% of the scan-inserted netlist, core 279.18 x 139.59 um, die 281.34 x 141.75 um | floorplan check |
| routing layers | signals M1 to M7 | M2 to M7, M8 and M9 power only | sign-off routing, floorplan check |
| DRC, LVS, router markers | none | 0, pass, 0 | sign-off drc, lvs, routing |
| coverage, lines and branches | 90% | 98.9%, 98.2% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 100%, 85% | sign-off mutants |
| instances the kit update bans | none after the ECO | 0 in the routed design | own check |
| kit update's wire capacitance, what-if | met | setup +32.2 ps, hold +7.3 ps | own check |

The design is one level, so flat timing across a hierarchy does not apply.

## Using it

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, KLayout, and the synthesis, layout, simulation and equivalence tools that tools/README.rst lists with their versions and steps.

| command | does |
|---|---|
| `make ci` | the test command that CI runs (from `.ci/run`): sign-off's lock, design, bench, mutants and coverage checks, synthesis, layout through global placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan check with its fault case |
| `make place` | synthesis and layout through placement into build/ |
| `make signoff` | the layout to GDS, the whole sign-off run, and the project's own checks of the routed design (outside CI) |
| `make model` | the Murphi protocol models (outside CI; installs rumur) |
| `make checks-rtl`, `make bench-4state` | no unknown control output after reset, and every bench run in the four-state simulator |

build/ is best a link to a folder outside the checkout, since a layout run writes a few GB.

## Documents

- doc/specification.rst: the plan with its pipeline, protocol rules, floorplan and clocking
- doc/interface.rst: ports, link protocol, conflicts and their outcomes, registers, resets, throughput and latency
- doc/integration.rst: what chip integration needs to know
- doc/design_review.rst: the review findings and what covers each
- runs/runs.rst: the layout runs and their records
- tools/README.rst: the tools and which one runs each step

## Open

- The placed cell count is 60,969 against the planned 50,000 (signoff/pending), so the design is not signed off.
  Three attempts are recorded: the tracker at its smallest accepted size, synthesis to inverting gates on the QN-only scan flops, and clock gate copies (run record "Placed cells at freeze").
  The rest is 15,788 flops that the interface sets and about 3,400 hold buffers on input-port paths.
- The ECO for the kit update (requirement 7) has not started.
- Three mutants survive: two change no output and one changes only when a flush's pushes go out, which the interface leaves free.
- The bench does not check which way a new line takes or which line is evicted, only that no record is lost.
- A random sweep of the bench found a GO race that the ten fixed runs had missed; such sweeps are not part of CI.

The sign-off command, the CI script and the README's figures were last run on the commits named above.
