# nectarine-cwb: build, checks and sign-off. The tool commands live in tools/flow.mk.

NPROC ?= 8
BUILD_DIR ?= build
SIGNOFF_CONFIG = signoff/nectarine_cwb.toml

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
# grade, runs every check of the sign-off command and the project's own checks on each, and fails if
# any of them failed. SIGNOFF_ARGS passes --record or --release to the sign-off command, and
# SIGNOFF_PARTS = frozen, eco, compact or 1ghz runs some of them.
SIGNOFF_ARGS ?=
SIGNOFF_PARTS ?= frozen eco compact 1ghz
ECO_SIGNOFF_CONFIG = signoff/nectarine_cwb_eco.toml

signoff:
	if echo "$(SIGNOFF_PARTS)" | grep -qwE "frozen|eco"; then $(MAKE) final-def; fi
	if echo "$(SIGNOFF_PARTS)" | grep -qw eco; then $(MAKE) eco; fi
	if echo "$(SIGNOFF_PARTS)" | grep -qw compact; then $(MAKE) compact-final-def; fi
	if echo "$(SIGNOFF_PARTS)" | grep -qw 1ghz; then $(MAKE) 1ghz-final-def; fi
	status=0; \
	if echo "$(SIGNOFF_PARTS)" | grep -qw frozen; then \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k checks-routed checks-rtl bench-4state clock-report hold-report || status=1; \
	fi; \
	if echo "$(SIGNOFF_PARTS)" | grep -qw eco; then \
	  signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k kit-update-check checks-eco || status=1; \
	fi; \
	if echo "$(SIGNOFF_PARTS)" | grep -qw compact; then \
	  signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k compact-check-floorplan compact-checks-routed checks-rtl bench-4state \
	    compact-clock-report compact-clock-tree-report compact-hold-class-report || status=1; \
	fi; \
	if echo "$(SIGNOFF_PARTS)" | grep -qw 1ghz; then \
	  signoff run $(GHZ_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k 1ghz-check-floorplan 1ghz-checks-routed checks-rtl bench-4state \
	    1ghz-clock-report 1ghz-clock-tree-report 1ghz-hold-class-report || status=1; \
	fi; \
	exit $$status

# COMPACT DERIVATIVE
# The frozen RTL on the updated kit in the smaller outline, in a build folder of its own. Any target
# of this Makefile runs on it as compact-TARGET (compact-place, compact-final-def, compact-checks-routed).
COMPACT_BUILD = $(BUILD_DIR)/compact
COMPACT_SIGNOFF_CONFIG = signoff/nectarine_cwb_compact.toml
# The planned placed cell count of the derivative, unit by unit in the specification's size section.
COMPACT_PLANNED_CELLS = 62200
RVT_ARC_MISMATCH = $(BUILD_DIR)/kit_rvt/arc_mismatch.txt
COMPACT = $(MAKE) BUILD_DIR=$(COMPACT_BUILD) FLOW_CONFIG=flow/compact/config.mk FLOW_VARIANT=compact \
  KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) SYNTH_BANNED=$(abspath $(KIT_UPDATE_DIR))/banned_cells.txt \
  RVT_ARC_MISMATCH=$(abspath $(RVT_ARC_MISMATCH)) LAYOUT_RC=$(abspath $(KIT_UPDATE_DIR))/setRC.tcl \
  LAYOUT_EXTRA_INPUTS="$(sort $(wildcard flow/compact/*.tcl)) $(abspath $(RVT_ARC_MISMATCH)) \
    $(addprefix $(abspath $(KIT_UPDATE_DIR))/,banned_cells.txt setRC.tcl rcx_patterns.rules)" \
  SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) PLANNED_CELLS=$(COMPACT_PLANNED_CELLS) \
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
# The planned placed cell count of the speed grade, unit by unit in the specification.
GHZ_PLANNED_CELLS = 63450
GHZ = $(MAKE) BUILD_DIR=$(GHZ_BUILD) FLOW_CONFIG=flow/1ghz/config.mk FLOW_VARIANT=1ghz \
  SDC_SETTINGS=flow/1ghz/clock.mk \
  KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) SYNTH_BANNED=$(abspath $(KIT_UPDATE_DIR))/banned_cells.txt \
  RVT_ARC_MISMATCH=$(abspath $(RVT_ARC_MISMATCH)) LAYOUT_RC=$(abspath $(KIT_UPDATE_DIR))/setRC.tcl \
  LAYOUT_EXTRA_INPUTS="$(sort $(wildcard flow/1ghz/*.mk flow/1ghz/*.tcl flow/compact/*)) $(abspath $(RVT_ARC_MISMATCH)) \
    $(addprefix $(abspath $(KIT_UPDATE_DIR))/,banned_cells.txt setRC.tcl rcx_patterns.rules)" \
  SIGNOFF_CONFIG=$(GHZ_SIGNOFF_CONFIG) PLANNED_CELLS=$(GHZ_PLANNED_CELLS) CLOCK_SKEW_LIMIT=25 CLOCK_PORT_SPREAD_LIMIT=20 \
  PLACEMENT_IMAGE=runs/1ghz_placement.png \
  BANNED_ARGS="--fail-on-banned --banned $(abspath $(KIT_UPDATE_DIR))/banned_cells.txt"

1ghz-%: $(KIT_UPDATE) $(RVT_ARC_MISMATCH)
	$(GHZ) $*

# The skew check must fail on release 1.1's tree, whose registers spread over 41 ps.
clock-skew-fault:
	! $(MAKE) compact-clock-report CLOCK_SKEW_LIMIT=25 CLOCK_PORT_SPREAD_LIMIT=20 > $(BUILD_DIR)/clock_skew_fault.log 2>&1
	grep "^FAIL skew_slow" $(BUILD_DIR)/clock_skew_fault.log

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
