# The project's own checks of the RTL and of a placed or routed layout, beside the sign-off command.
# The layout checks stop at the first miss; make -k runs them all.
CHECKS_DIR ?= $(BUILD_DIR)/checks
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
ROUTED_DEF ?= $(FLOW_RESULTS)/6_final.def
CHECK_SDC ?= constraints/func.sdc
# The ECO sets --fail-on-banned: the frozen design only reports its banned instances.
BANNED_ARGS ?=
export PYTHONDONTWRITEBYTECODE = 1

ifndef SIM_MK_INCLUDED
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/sim.mk
endif

KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(foreach vt,L SL R,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF_DIR)/fakeram_256x128.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef

LAYOUT_placed = $(PLACED_DEF)
LAYOUT_routed = $(ROUTED_DEF)

.PHONY: checks-placed checks-routed checks-rtl check-faults

checks-placed: check-slvt-placed check-utilization-placed check-banned-placed check-scan-shift-placed check-wire-cap-placed
checks-routed: check-slvt-routed check-utilization-routed check-banned-routed check-scan-shift-routed check-wire-cap-routed
checks-rtl: xcheck-rtl

# LAYOUT CHECKS
# The stem names the layout: placed or routed.
check-slvt-%:
	python3 scripts/check_slvt_share.py $(LAYOUT_$*)

# The planned placed cell count, derived unit by unit in the specification's size section.
PLANNED_CELLS = 58500
PLANNED_CELLS_TOLERANCE_PCT = 5

check-utilization-%:
	python3 scripts/check_utilization.py $(LAYOUT_$*) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	  --cells $(PLANNED_CELLS) --cells-tolerance-pct $(PLANNED_CELLS_TOLERANCE_PCT)

check-banned-%:
	python3 scripts/check_banned_cells.py $(LAYOUT_$*) $(BANNED_ARGS) $(foreach lef,$(CHECK_LEFS),--lef $(lef))

check-scan-shift-%:
	scripts/check_scan_shift.sh --def $(LAYOUT_$*) $(CHECKS_DIR)/scan_shift_$*

# A placed layout is timed on wires estimated from placement, a routed one on extracted parasitics.
check-wire-cap-%:
	scripts/check_wire_cap.sh $(LAYOUT_$*) $(CHECK_SDC) $(CHECKS_DIR)/wire_cap_$*

# FAULTS
check-faults:
	tests/checks/run_faults.sh $(PLACED_DEF) $(CHECKS_DIR)/faults
