# nectarine-cwb

nectarine-cwb is the completion writeback engine of an AI accelerator's coherent-attach link.
It takes 16-byte completion records from eight compute engines, takes ownership of each host completion-queue line over CXL.cache-style channels, merges the records into a 512-line, 4-way cache held in 12 SRAM macros, and pushes each full line to the host as a dirty writeback.
It is one flat block, `nectarine_cwb`, on ASAP7 at 900 MHz.

![layout](runs/layout.png)

**Status: not signed off.** The design is through placement; clock tree, routing and the whole sign-off run are open (see below).

## Targets and results

Figures are from commit FIGURES_COMMIT unless a row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| core clock `clk` | 1.111 ns, SS 0.63 V 100 C | placed WNS -0.5 ps | runs/place_n24.rst |
| placed standard cells | about 50,000 | 49,721 before the clock tree | runs/place_n24.rst |
| tracker entries | 24 to 40 | 24 | runs/place_n24.rst |
| records a cycle (workload) | 1.0 | open | signoff bench |
| snoop latency, uncontended | 9 cycles | 7 | signoff bench |
| snoop latency behind one merge | 13 cycles | 7 | signoff bench |
| SLVT share | at most 28% | 6.2% (placed) | runs/place_n24.rst |
| utilization at the floorplan | 53% | 53.0% | floorplan check |
| static IR drop | 2.5% a rail | not run | |

## Using it

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator, and the synthesis, layout, simulation and equivalence tools that tools/README.rst names with their versions.

| command | does |
|---|---|
| `make ci` | the CI test command: function sign-off checks, synthesis, layout through global placement, equivalence, early sign-off, floorplan check |
| `make place` | synthesis and layout through placement into build/ |
| `make model` | the Murphi protocol models (outside CI; installs rumur) |

The test command that CI runs is `make ci`, from `.ci/run`.

## Documents

- doc/specification.rst: the plan with its pipeline, floorplan and clocking
- doc/interface.rst: ports, link protocol, conflicts, registers, resets, throughput and latency
- doc/design_review.rst: the review findings and what covers each
- runs/runs.rst: the layout runs
- tools/README.rst: the tools and which one runs each step

## Open

- Clock tree, routing, GDS and the whole sign-off run.
