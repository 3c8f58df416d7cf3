# The project's own checks of the RTL and of a placed or routed layout, beside the sign-off command.
# The layout checks stop at the first miss; make -k runs them all.
CHECKS_DIR ?= $(BUILD_DIR)/checks
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
ROUTED_DEF ?= $(FLOW_RESULTS)/6_final.def
CHECK_SDC ?= constraints/func.sdc
# The ECO sets --fail-on-banned: the frozen design only reports its banned instances.
BANNED_ARGS ?=
KIT_UPDATE_DIR = $(BUILD_DIR)/kit_update
KIT_UPDATE = $(KIT_UPDATE_DIR)/rcx_patterns.rules
ECO_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/nectarine_cwb/eco
ECO_REPORTS = $(abspath $(FLOW_WORK))/reports/asap7/nectarine_cwb/eco
ECO_DEF = $(ECO_RESULTS)/6_final.def
export PYTHONDONTWRITEBYTECODE = 1

ifndef SIM_MK_INCLUDED
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/sim.mk
endif

KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(foreach vt,L SL R,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF_DIR)/fakeram_256x128.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef

LAYOUT_placed = $(PLACED_DEF)
LAYOUT_routed = $(ROUTED_DEF)
LAYOUT_eco = $(ECO_DEF)

.PHONY: checks-placed checks-routed checks-rtl check-faults kit-update check-kit-update checks-eco \
  check-eco-placement check-wire-cap-eco-shift check-eco-placement-fault

checks-placed: check-slvt-placed check-utilization-placed check-banned-placed check-scan-shift-placed check-wire-cap-placed
checks-routed: check-slvt-routed check-utilization-routed check-banned-routed check-scan-shift-routed check-wire-cap-routed
checks-rtl: xcheck-rtl
checks-eco: check-banned-eco check-eco-placement check-slvt-eco check-scan-shift-eco check-wire-cap-eco \
  check-wire-cap-eco-shift

# KIT UPDATE
# The cell ban and the raised wire capacitance, built from the installed kit.
kit-update: $(KIT_UPDATE)

$(KIT_UPDATE): scripts/kit_update.tcl
	tclsh scripts/kit_update.tcl $(FLOW_HOME)/platforms/asap7 $(KIT_UPDATE_DIR)

check-kit-update: $(KIT_UPDATE)
	python3 scripts/check_kit_update.py $(KIT_UPDATE_DIR) --platform $(FLOW_HOME)/platforms/asap7

# LAYOUT CHECKS
# The stem names the layout: placed, routed or eco.
check-slvt-%:
	python3 scripts/check_slvt_share.py $(LAYOUT_$*)

# Every layout is held to the requirement's size, about 50,000 placed cells, within 15%; a miss listed
# in signoff/pending is printed as open.
check-utilization-%:
	python3 scripts/listed_misses.py -- python3 scripts/check_utilization.py $(LAYOUT_$*) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	  --cells 50000 --cells-tolerance-pct 15

check-banned-%:
	python3 scripts/check_banned_cells.py $(LAYOUT_$*) $(BANNED_ARGS) $(foreach lef,$(CHECK_LEFS),--lef $(lef))

check-scan-shift-%:
	scripts/check_scan_shift.sh --def $(LAYOUT_$*) $(CHECKS_DIR)/scan_shift_$*

# A placed layout is timed on wires estimated from placement, a routed one on extracted parasitics.
check-wire-cap-%: $(KIT_UPDATE)
	scripts/check_wire_cap.sh $(LAYOUT_$*) $(CHECK_SDC) $(KIT_UPDATE_DIR) $(CHECKS_DIR)/wire_cap_$*

# ECO CHECKS
check-banned-eco: BANNED_ARGS = --fail-on-banned --banned $(KIT_UPDATE_DIR)/banned_cells.txt
check-banned-eco: $(KIT_UPDATE)

check-eco-placement: $(KIT_UPDATE)
	python3 scripts/check_eco_placement.py $(ROUTED_DEF) $(ECO_DEF) --banned $(KIT_UPDATE_DIR)/banned_cells.txt

check-wire-cap-eco-shift: $(KIT_UPDATE)
	scripts/check_wire_cap.sh $(ECO_DEF) constraints/shift.sdc $(KIT_UPDATE_DIR) $(CHECKS_DIR)/wire_cap_eco_shift

# The placement measure must fail on the ECO's layout with one data macro turned, and with every
# fifth logic cell moved by a site.
check-eco-placement-fault: $(KIT_UPDATE)
	mkdir -p $(CHECKS_DIR)
	tests/faults/flip_macro.sh $(ECO_DEF) $(CHECKS_DIR)/eco_flipped_macro.def
	! python3 scripts/check_eco_placement.py $(ROUTED_DEF) $(CHECKS_DIR)/eco_flipped_macro.def \
	  --banned $(KIT_UPDATE_DIR)/banned_cells.txt > $(CHECKS_DIR)/eco_flipped_macro.log 2>&1
	grep "^FAIL eco_placement: 1 of 12 macros moved" $(CHECKS_DIR)/eco_flipped_macro.log
	tests/faults/move_cells.sh $(ECO_DEF) $(CHECKS_DIR)/eco_moved_cells.def
	! python3 scripts/check_eco_placement.py $(ROUTED_DEF) $(CHECKS_DIR)/eco_moved_cells.def \
	  --banned $(KIT_UPDATE_DIR)/banned_cells.txt > $(CHECKS_DIR)/eco_moved_cells.log 2>&1
	grep "^FAIL eco_placement: .* unreplaced cells are at their frozen place" $(CHECKS_DIR)/eco_moved_cells.log

# FAULTS
check-faults:
	tests/checks/run_faults.sh $(PLACED_DEF) $(CHECKS_DIR)/faults
