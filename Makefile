# nectarine-cwb: build, checks and sign-off. The tool commands live in tools/flow.mk.

# Threads of every layout step; a layout repeats exactly only at the same count.
NPROC ?= 8
FLOW_THREADS ?= $(NPROC)
BUILD_DIR ?= build
SIGNOFF_CONFIG = signoff/nectarine_cwb.toml

# HALT ON ERROR
# Release 1.3's functional change: eco/halt_on_error/rtl.patch applied to a copy of the frozen RTL in
# the metal-only ECO's build folder, with a design file that names the copy.
MECO_BUILD = $(BUILD_DIR)/1ghz_meco
# The spare-cell base that the change is made on.
SPARE_BUILD = $(BUILD_DIR)/1ghz_spare
MECO_RTL_PATCH = eco/halt_on_error/rtl.patch
MECO_RTL_FILES = $(addprefix $(MECO_BUILD)/,$(RTL_FILES))
MECO_DESIGN = $(MECO_BUILD)/design.json

include tools/flow.mk
include scripts/checks.mk
include tools/eco.mk
include scripts/sweep.mk

.PHONY: all ci model proofs signoff signoff-function early check-floorplan check-floorplan-fault equiv-place clean port-hold-report

all: place

# CI
ci:
	scripts/ci.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# FULL SIGN-OFF (outside CI)
# Rebuilds the frozen layout to GDS, the kit-update ECO on it, the compact derivative and its speed
# grade, its spare-cell base and the metal-only ECO on that, runs every check of the sign-off command
# and the project's own checks on each, and fails if any of them failed. SIGNOFF_ARGS passes --record
# or --release to the sign-off command, and SIGNOFF_PARTS = frozen, eco, compact, 1ghz, 1ghz_spare or
# 1ghz_meco runs some of them.
SIGNOFF_ARGS ?=
SIGNOFF_PARTS ?= frozen eco compact 1ghz 1ghz_spare 1ghz_meco
ECO_SIGNOFF_CONFIG = signoff/nectarine_cwb_eco.toml

signoff:
	if echo "$(SIGNOFF_PARTS)" | grep -qwE "frozen|eco"; then $(MAKE) final-def; fi
	if echo "$(SIGNOFF_PARTS)" | grep -qw eco; then $(MAKE) eco; fi
	if echo "$(SIGNOFF_PARTS)" | grep -qw compact; then $(MAKE) compact-final-def; fi
	if echo "$(SIGNOFF_PARTS)" | grep -qw 1ghz; then $(MAKE) 1ghz-final-def; fi
	if echo "$(SIGNOFF_PARTS)" | grep -qwE "1ghz_spare|1ghz_meco"; then $(MAKE) 1ghz_spare-final-def; fi
	if echo "$(SIGNOFF_PARTS)" | grep -qw 1ghz_meco; then $(MAKE) meco meco-synth; fi
	status=0; \
	if echo "$(SIGNOFF_PARTS)" | grep -qw frozen; then \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k checks-routed checks-rtl bench-4state directed-bench clock-report hold-report || status=1; \
	fi; \
	if echo "$(SIGNOFF_PARTS)" | grep -qw eco; then \
	  signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k kit-update-check checks-eco directed-bench || status=1; \
	fi; \
	if echo "$(SIGNOFF_PARTS)" | grep -qw compact; then \
	  signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k compact-check-floorplan compact-checks-routed checks-rtl bench-4state directed-bench \
	    compact-clock-report compact-clock-tree-report compact-hold-class-report || status=1; \
	fi; \
	if echo "$(SIGNOFF_PARTS)" | grep -qw 1ghz; then \
	  signoff run $(GHZ_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k 1ghz-check-floorplan 1ghz-checks-routed checks-rtl bench-4state directed-bench \
	    1ghz-clock-report 1ghz-clock-tree-report 1ghz-hold-class-report || status=1; \
	fi; \
	if echo "$(SIGNOFF_PARTS)" | grep -qw 1ghz_spare; then \
	  signoff run $(SPARE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k 1ghz_spare-check-floorplan 1ghz_spare-checks-routed checks-rtl bench-4state directed-bench \
	    1ghz_spare-clock-report 1ghz_spare-clock-tree-report 1ghz_spare-hold-class-report || status=1; \
	  $(MAKE) 1ghz_spare-spare-check SPARE_CHECK_DB=6_final.odb || status=1; \
	fi; \
	if echo "$(SIGNOFF_PARTS)" | grep -qw 1ghz_meco; then \
	  signoff run $(MECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k 1ghz_meco-checks-routed halt-bench meco-directed-bench 1ghz_meco-clock-report 1ghz_meco-hold-class-report \
	    meco-layer-report meco-path-report || status=1; \
	  $(MAKE) 1ghz_meco-spare-check SPARE_CHECK_DB=6_final.odb SPARE_USED_OK=1 || status=1; \
	fi; \
	exit $$status

# COMPACT DERIVATIVE
# The frozen RTL on the updated kit in the smaller outline, in a build folder of its own. Any target
# of this Makefile runs on it as compact-TARGET (compact-place, compact-final-def, compact-checks-routed).
COMPACT_BUILD = $(BUILD_DIR)/compact
COMPACT_SIGNOFF_CONFIG = signoff/nectarine_cwb_compact.toml
RVT_ARC_MISMATCH = $(BUILD_DIR)/kit_rvt/arc_mismatch.txt
COMPACT = $(MAKE) BUILD_DIR=$(COMPACT_BUILD) FLOW_CONFIG=flow/compact/config.mk FLOW_VARIANT=compact \
  KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) SYNTH_BANNED=$(abspath $(KIT_UPDATE_DIR))/banned_cells.txt \
  RVT_ARC_MISMATCH=$(abspath $(RVT_ARC_MISMATCH)) LAYOUT_RC=$(abspath $(KIT_UPDATE_DIR))/setRC.tcl \
  LAYOUT_EXTRA_INPUTS="$(sort $(wildcard flow/compact/*.tcl)) $(abspath $(RVT_ARC_MISMATCH)) \
    $(addprefix $(abspath $(KIT_UPDATE_DIR))/,banned_cells.txt setRC.tcl rcx_patterns.rules)" \
  SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) \
  PLACEMENT_IMAGE=runs/compact_placement.png \
  BANNED_ARGS="--fail-on-banned --banned $(abspath $(KIT_UPDATE_DIR))/banned_cells.txt"

compact-%: $(KIT_UPDATE) $(RVT_ARC_MISMATCH)
	$(COMPACT) $*

# RVT cells whose arcs differ between the kit's slow and fast libraries, which the derivative bars.
$(RVT_ARC_MISMATCH): scripts/rvt_arc_mismatch.py
	mkdir -p $(dir $@)
	python3 scripts/rvt_arc_mismatch.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $@

# SPEED GRADE
# The compact derivative at a 1.0 ns core period, in a build folder of its own, as 1ghz-TARGET.
GHZ_BUILD = $(BUILD_DIR)/1ghz
GHZ_SIGNOFF_CONFIG = signoff/nectarine_cwb_1ghz.toml
GHZ = $(MAKE) BUILD_DIR=$(GHZ_BUILD) FLOW_CONFIG=flow/1ghz/config.mk FLOW_VARIANT=1ghz \
  SDC_SETTINGS=flow/1ghz/clock.mk \
  KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) SYNTH_BANNED=$(abspath $(KIT_UPDATE_DIR))/banned_cells.txt \
  RVT_ARC_MISMATCH=$(abspath $(RVT_ARC_MISMATCH)) LAYOUT_RC=$(abspath $(KIT_UPDATE_DIR))/setRC.tcl \
  LAYOUT_EXTRA_INPUTS="$(sort $(wildcard flow/1ghz/*.mk flow/1ghz/*.tcl flow/compact/*)) $(abspath $(RVT_ARC_MISMATCH)) \
    $(addprefix $(abspath $(KIT_UPDATE_DIR))/,banned_cells.txt setRC.tcl rcx_patterns.rules)" \
  SIGNOFF_CONFIG=$(GHZ_SIGNOFF_CONFIG) CLOCK_SKEW_LIMIT=25 CLOCK_PORT_SPREAD_LIMIT=20 \
  PLACEMENT_IMAGE=runs/1ghz_placement.png \
  BANNED_ARGS="--fail-on-banned --banned $(abspath $(KIT_UPDATE_DIR))/banned_cells.txt"

1ghz-%: $(KIT_UPDATE) $(RVT_ARC_MISMATCH)
	$(GHZ) $*

# SPARE-CELL BASE
# The speed grade with clusters of spare cells (specification, section Spare cells), as
# 1ghz_spare-TARGET in build/1ghz_spare/.
SPARE_SIGNOFF_CONFIG = signoff/nectarine_cwb_1ghz_spare.toml
SPARE = $(GHZ) BUILD_DIR=$(SPARE_BUILD) FLOW_CONFIG=flow/1ghz_spare/config.mk FLOW_VARIANT=1ghz_spare \
  LAYOUT_EXTRA_INPUTS="$(sort $(wildcard flow/1ghz_spare/* flow/1ghz/*.mk flow/1ghz/*.tcl flow/compact/*)) $(abspath $(RVT_ARC_MISMATCH)) \
    $(addprefix $(abspath $(KIT_UPDATE_DIR))/,banned_cells.txt setRC.tcl rcx_patterns.rules)" \
  SIGNOFF_CONFIG=$(SPARE_SIGNOFF_CONFIG) \
  CLOCK_SKEW_LIMIT=20 CLOCK_PORT_SPREAD_LIMIT=20 SPARE_MIN_CLUSTERS=40 SPARE_MAX_DISTANCE=62 \
  PLACEMENT_IMAGE=runs/1ghz_spare_placement.png

1ghz_spare-%: $(KIT_UPDATE) $(RVT_ARC_MISMATCH)
	$(SPARE) $*

# METAL-ONLY ECO
# Release 1.3's halt-on-error change on the spare base (make meco, in tools/eco.mk), whose routed
# database takes any report or check of this Makefile as 1ghz_meco-TARGET.
MECO_SIGNOFF_CONFIG = signoff/nectarine_cwb_1ghz_meco.toml
MECO = $(SPARE) BUILD_DIR=$(MECO_BUILD) FLOW_VARIANT=1ghz_meco SIGNOFF_CONFIG=$(MECO_SIGNOFF_CONFIG) \
  PLACEMENT_IMAGE=runs/1ghz_meco_placement.png

1ghz_meco-%: $(KIT_UPDATE) $(RVT_ARC_MISMATCH)
	$(MECO) $*

# The worst setup path at SS and hold path at FF into each register of the change, on the ECO and on
# the spare base, each corner in a session of its own, with the speed grade's period and budgets.
.PHONY: meco-path-report
meco-path-report:
	@for corner in SS FF; do for results in $(SPARE_RESULTS) $(MECO_RESULTS); do \
	  $(shell sed -n 's/^export \([A-Z_]*\) = \(.*\)/\1=\2/p' flow/1ghz/clock.mk) \
	  REPORT_DEF=$$results/6_final.def REPORT_SPEF=$$results/6_final.spef REPORT_CORNER=$$corner \
	    openroad -exit -no_init scripts/meco_paths.tcl > $(MECO_BUILD)/meco_paths_$$corner.log 2>&1 \
	    || { tail -20 $(MECO_BUILD)/meco_paths_$$corner.log; exit 1; }; \
	  echo "$$(basename $$results):"; sed -n '/^MECO PATHS/,/^worst/p' $(MECO_BUILD)/meco_paths_$$corner.log; \
	done; done

# The wiring of the ECO against the spare base, layer by layer.
.PHONY: meco-layer-report
meco-layer-report:
	python3 scripts/route_layer_diff.py $(SPARE_RESULTS)/6_final.def $(MECO_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The skew check must fail on release 1.1's tree, whose registers spread over 41 ps.
clock-skew-fault:
	! $(MAKE) compact-clock-report CLOCK_SKEW_LIMIT=25 CLOCK_PORT_SPREAD_LIMIT=20 > $(BUILD_DIR)/clock_skew_fault.log 2>&1
	grep "^FAIL skew_slow" $(BUILD_DIR)/clock_skew_fault.log

.PHONY: meco-rtl
meco-rtl: $(MECO_DESIGN)

$(MECO_DESIGN): $(RTL_FILES) $(MECO_RTL_PATCH) design.json
	rm -rf $(MECO_BUILD)/rtl && mkdir -p $(MECO_BUILD)
	cp -r rtl $(MECO_BUILD)/rtl
	patch -d $(MECO_BUILD) -p1 --no-backup-if-mismatch < $(MECO_RTL_PATCH)
	python3 -c 'import json,sys; d=json.load(open("design.json")); d["files"]=["$(MECO_BUILD)/"+f for f in d["files"]]; json.dump(d,open(sys.argv[1],"w"),indent=2)' $@

# The halt-on-error bench on the patched RTL. It must fail on the frozen RTL, where CTRL bit 2 reads 0.
.PHONY: halt-bench halt-bench-fault
halt-bench: $(MECO_DESIGN)
	scripts/halt_bench.sh $(MECO_BUILD)/halt_bench $(MECO_RTL_FILES)

halt-bench-fault:
	! scripts/halt_bench.sh $(BUILD_DIR)/halt_bench_frozen $(RTL_FILES) > $(BUILD_DIR)/halt_bench_frozen.log 2>&1
	grep "^FAIL halt_bench halt: .*CTRL written 0x5" $(BUILD_DIR)/halt_bench_frozen.log

# DIRECTED BENCH
# Snoop data with more than four snoop reads waiting, the record count of released lines, the bogus
# flag of late write-pull data, the record rate at round trips within the bounds (24 and 40 tracker
# entries), the readies at reset entry, the way choice and the record hold, on the RTL that design.json lists, and as
# meco-directed-bench on the halt-on-error copy.
.PHONY: directed-bench meco-directed-bench
directed-bench:
	scripts/directed_bench.sh $(BUILD_DIR)/directed_bench $(RTL_FILES)

meco-directed-bench: $(MECO_DESIGN)
	scripts/directed_bench.sh $(MECO_BUILD)/directed_bench $(MECO_RTL_FILES)

# The rate run over a grid of round trips inside the bounds, on the builds of directed-bench (a report,
# outside CI; its result is in the run record "Record rate over the round-trip grid").
.PHONY: rate-sweep
rate-sweep:
	scripts/rate_sweep.sh $(BUILD_DIR)/directed_bench | tee $(BUILD_DIR)/rate_sweep.txt

# PROOFS OF MUTANTS THAT CHANGE NO OUTPUT (outside CI)
proofs:
	$(MAKE) -C tests/proofs BUILD=$(abspath $(BUILD_DIR))/proofs

# PROTOCOL MODELS (outside CI)
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model BUILD=$(abspath $(BUILD_DIR))/model

# PLACED DESIGN CHECKS
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def

check-floorplan: floorplan-check

# The check must fail on a placed design with one data macro turned the wrong way, on settings
# whose frozen outline differs from the layout's, and on a die that is not 2:1.
check-floorplan-fault: place
	tests/faults/flip_macro.sh $(FLOW_RESULTS)/3_place.def $(BUILD_DIR)/flipped_macro.def
	! CHECK_DEF=$(abspath $(BUILD_DIR))/flipped_macro.def CHECK_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	  openroad -exit -no_init flow/check_floorplan.tcl > $(BUILD_DIR)/flipped_macro.log 2>&1
	grep "FAIL orientation" $(BUILD_DIR)/flipped_macro.log
	sed -e 's/^export CORE_AREA = .*/export CORE_AREA = 2.160 1.080 281.880 140.670/' flow/config.mk \
	  > $(BUILD_DIR)/moved_outline.mk
	! CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	  CHECK_CONFIG=$(abspath $(BUILD_DIR))/moved_outline.mk \
	  openroad -exit -no_init flow/check_floorplan.tcl > $(BUILD_DIR)/moved_outline.log 2>&1
	grep "FAIL frozen_outline" $(BUILD_DIR)/moved_outline.log
	sed -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 281340 141750 ) ;/' $(FLOW_RESULTS)/3_place.def > $(BUILD_DIR)/narrow_die.def
	! CHECK_DEF=$(abspath $(BUILD_DIR))/narrow_die.def CHECK_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	  openroad -exit -no_init flow/check_floorplan.tcl > $(BUILD_DIR)/narrow_die.log 2>&1
	grep "FAIL die_ratio" $(BUILD_DIR)/narrow_die.log

equiv-place: equiv

clean:
	rm -rf $(BUILD_DIR)/*

# REPORTS
# Hold of the input-port paths at FF by port group, with the hold buffers and wire on them.
port-hold-report: $(FINAL_DEF)
	REPORT_DEF=$(FINAL_DEF) REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  openroad -exit -no_init scripts/port_hold_report.tcl > $(FLOW_WORK)/port_hold_report.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/port_hold_report.log; exit 1)
	sed -n '/^PORT HOLD AT FF/,$$p' $(FLOW_WORK)/port_hold_report.log

# Clock wire length, R and C by tree level from the routed wires and the extraction, against the
# price that the tree builder is given (CLOCK_WIRE, options of set_wire_rc -clock).
.PHONY: clock-wire-rc clock-wire-rc-fault
CLOCK_WIRE ?= -layer M5

clock-wire-rc: $(FINAL_DEF)
	REPORT_DEF=$(FINAL_DEF) REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef REPORT_WORK=$(BUILD_DIR)/clock_rc \
	  REPORT_CLOCK_WIRE="$(CLOCK_WIRE)" $(if $(LAYOUT_RC),LAYER_PARASITICS_FILE=$(LAYOUT_RC)) \
	  openroad -exit -no_init scripts/clock_wire_rc.tcl > $(FLOW_WORK)/clock_wire_rc.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/clock_wire_rc.log; exit 1)
	sed -n '/^CLOCK WIRE RC/,$$p' $(FLOW_WORK)/clock_wire_rc.log

# The report must stop on an extraction that lacks the net on the clk port.
clock-wire-rc-fault: $(FINAL_DEF)
	mkdir -p $(BUILD_DIR)/clock_rc
	awk '/^\*[0-9]+ clk$$/ { id = $$1 } /^\*D_NET / { skip = ($$2 == id || $$2 == "clk") } !skip' \
	  $(FLOW_RESULTS)/6_final.spef > $(BUILD_DIR)/clock_rc/no_clk_net.spef
	! REPORT_DEF=$(FINAL_DEF) REPORT_SPEF=$(BUILD_DIR)/clock_rc/no_clk_net.spef REPORT_WORK=$(BUILD_DIR)/clock_rc \
	  $(if $(LAYOUT_RC),LAYER_PARASITICS_FILE=$(LAYOUT_RC)) \
	  openroad -exit -no_init scripts/clock_wire_rc.tcl > $(BUILD_DIR)/clock_rc/no_clk_net.log 2>&1
	grep "^FAIL clock_wire_rc: 1 of [0-9]* clock nets are missing from the SPEF" $(BUILD_DIR)/clock_rc/no_clk_net.log
