GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
FLOW_THREADS ?= 8

BUILD_DIR ?= build
SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_WORK = $(BUILD_DIR)/flow

# A configuration of the layout: its settings and its database names. The derivative passes its own,
# in a build folder of its own, with the list of masters that synthesis must not use.
FLOW_CONFIG ?= flow/config.mk
FLOW_VARIANT ?= base
SYNTH_BANNED ?=
LAYOUT_EXTRA_INPUTS ?=
# Settings that the constraints read from the environment (period and port budgets), for synthesis,
# layout and the reports alike.
SDC_SETTINGS ?=
ifneq ($(SDC_SETTINGS),)
include $(SDC_SETTINGS)
endif
FLOW_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/nectarine_cwb/$(FLOW_VARIANT)
EQUIV_DIR = $(BUILD_DIR)/equiv

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST = $(SYNTH_DIR)/nectarine_cwb.v

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  $(if $(filter-out base,$(FLOW_VARIANT)),FLOW_VARIANT=$(FLOW_VARIANT)) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

# Keeps ORFS from redoing its copy of the netlist and every stage after it.
ORFS_KEEP_SYNTH = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc -o $(FLOW_RESULTS)/1_synth.sdc

.PHONY: synth flow-synth floorplan place cts route layout final-def equiv

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl $(SYNTH_BANNED) $(SDC_SETTINGS)
	mkdir -p $(SYNTH_DIR)
	SYNTH_BANNED=$(abspath $(SYNTH_BANNED)) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(area|wns|tns)" $(SYNTH_DIR)/synth.log

# LAYOUT
flow-synth: $(SYNTH_NETLIST)
	$(ORFS) synth

floorplan: flow-synth
	$(ORFS) $(ORFS_KEEP_SYNTH) floorplan

place: floorplan
	$(ORFS) $(ORFS_KEEP_SYNTH) place

cts: place
	$(ORFS) $(ORFS_KEEP_SYNTH) cts

route: cts
	$(ORFS) $(ORFS_KEEP_SYNTH) route

# ORFS judges its stages by date and always redoes its copy of the netlist, so a saved layout is kept
# only through a stamp of its inputs' content: the netlist, the layout's settings, scripts and
# constraints, this file, the platform's folder, the thread count and laypnr's version.
LAYOUT_INPUTS = $(SYNTH_NETLIST) $(FLOW_CONFIG) $(sort $(wildcard flow/scripts/*.tcl)) \
  $(sort $(wildcard constraints/*.sdc)) tools/flow.mk $(SDC_SETTINGS) $(LAYOUT_EXTRA_INPUTS)
LAYOUT_STAMP = $(FLOW_WORK)/layout_inputs.sha256

layout: $(SYNTH_NETLIST)
	@mkdir -p $(FLOW_WORK); \
	sum=$$( { sha256sum $(LAYOUT_INPUTS) && echo "$(FLOW_HOME) $(FLOW_THREADS)" && $(LAYPNR) -version; } | sha256sum | cut -c1-64) \
	  || { echo "layout: the inputs' stamp could not be made"; exit 1; }; \
	if [ -s $(FLOW_RESULTS)/6_final.def ] && [ -s $(FLOW_RESULTS)/6_final.gds ] \
	   && [ "$$(cat $(LAYOUT_STAMP) 2>/dev/null)" = "$$sum" ]; then \
	  echo "layout: inputs unchanged since the saved layout (stamp $$sum), kept"; \
	else \
	  rm -f $(LAYOUT_STAMP) && $(ORFS) synth && $(ORFS) $(ORFS_KEEP_SYNTH) finish && echo "$$sum" > $(LAYOUT_STAMP); \
	fi

# The routed design as DEF, which the sign-off configuration reads (laypnr's .odb is not readable by OpenROAD).
final-def: layout
	test -s $(FLOW_RESULTS)/6_final.def
	test -s $(FLOW_RESULTS)/6_final.gds

# REPORTS OF THE ROUTED DESIGN
# They read the routed design as it stands and build it only when it is missing. The final report's
# single extraction serves both corners, since the kit has one set of RC rules.
.PHONY: clock-report clock-tree-report hold-report hold-class-report layout-image placement-image \
  period-budget clock-sink-trace
FINAL_DEF = $(FLOW_RESULTS)/6_final.def

$(FINAL_DEF):
	$(MAKE) final-def

# With CLOCK_SKEW_LIMIT (ps), the report also holds the core clock's skew to it, and its port spread
# to CLOCK_PORT_SPREAD_LIMIT (ps, the same unless set).
CLOCK_SKEW_LIMIT ?=
CLOCK_PORT_SPREAD_LIMIT ?=

clock-report: $(FINAL_DEF)
	$(if $(CLOCK_SKEW_LIMIT),REPORT_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)) \
	  $(if $(CLOCK_PORT_SPREAD_LIMIT),REPORT_PORT_SPREAD_LIMIT=$(CLOCK_PORT_SPREAD_LIMIT)) REPORT_DEF=$(FINAL_DEF) REPORT_SPEF_SLOW=$(FLOW_RESULTS)/6_final.spef REPORT_SPEF_FAST=$(FLOW_RESULTS)/6_final.spef \
	  openroad -exit -no_init scripts/clock_report.tcl > $(FLOW_WORK)/clock_report.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/clock_report.log; exit 1)
	sed -n '/^CLOCK REPORT/,$$p' $(FLOW_WORK)/clock_report.log

# The tree level by level, and the hold buffers by path class.
clock-tree-report: $(FINAL_DEF)
	REPORT_DEF=$(FINAL_DEF) REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  openroad -exit -no_init flow/scripts/report_clock_tree.tcl > $(FLOW_WORK)/clock_tree_report.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/clock_tree_report.log; exit 1)
	grep -v '^\[' $(FLOW_WORK)/clock_tree_report.log | tail -40

# The worst path of the ten worst endpoint groups, split into budget, logic, wire, derate and skew,
# and the registers' clock arrivals traced by level, region and branch.
period-budget: $(FINAL_DEF)
	REPORT_DEF=$(FINAL_DEF) REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  openroad -exit -no_init scripts/period_budget.tcl > $(FLOW_WORK)/period_budget.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/period_budget.log; exit 1)
	sed -n '/^PERIOD BUDGET/,$$p' $(FLOW_WORK)/period_budget.log

clock-sink-trace: $(FINAL_DEF)
	REPORT_DEF=$(FINAL_DEF) REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  $(if $(LAYOUT_RC),LAYER_PARASITICS_FILE=$(LAYOUT_RC)) \
	  openroad -exit -no_init scripts/clock_sink_trace.tcl > $(FLOW_WORK)/clock_sink_trace.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/clock_sink_trace.log; exit 1)
	grep -v '^\[' $(FLOW_WORK)/clock_sink_trace.log | tail -60

hold-class-report: $(FINAL_DEF)
	REPORT_DEF=$(FINAL_DEF) openroad -exit -no_init flow/scripts/report_hold_classes.tcl \
	  > $(FLOW_WORK)/hold_class_report.log 2>&1 || (tail -20 $(FLOW_WORK)/hold_class_report.log; exit 1)
	grep -v '^\[' $(FLOW_WORK)/hold_class_report.log | tail -20

hold-report: $(FINAL_DEF)
	REPORT_DEF=$(FINAL_DEF) openroad -exit -no_init scripts/hold_buffers.tcl > $(FLOW_WORK)/hold_report.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/hold_report.log; exit 1)
	sed -n '/^HOLD BUFFERS/,$$p' $(FLOW_WORK)/hold_report.log

layout-image: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen REPORT_DEF=$(FINAL_DEF) IMAGE_FILE=runs/layout.png \
	  openroad -exit -no_init scripts/layout_image.tcl > $(FLOW_WORK)/layout_image.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/layout_image.log; exit 1)
	test -s runs/layout.png

# The placement picture: cells coloured by unit, macros named by way and quarter, pin edges.
PYTHON_EXE ?= python3
PLACEMENT_IMAGE ?= runs/placement.png

placement-image: $(FINAL_DEF)
	REPORT_DEF=$(FINAL_DEF) PLACEMENT_TABLE=$(FLOW_WORK)/placement_table.txt \
	  openroad -exit -no_init scripts/placement_image.tcl > $(FLOW_WORK)/placement_image.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/placement_image.log; exit 1)
	$(PYTHON_EXE) scripts/placement_image.py $(FLOW_WORK)/placement_table.txt $(PLACEMENT_IMAGE)
	sed -n '/^PLACEMENT TABLE/,$$p' $(FLOW_WORK)/placement_image.log

# REPORTS AND CHECKS OF THE PLACED DESIGN
.PHONY: place-report floorplan-check

place-report: place
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(abspath $(FLOW_WORK))/reports/asap7/nectarine_cwb/base \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/scripts/report_placed.tcl \
	  > $(FLOW_WORK)/place_report.log 2>&1
	grep -E "^(REPORT|wns|tns|Design area)|gcell edges" $(FLOW_WORK)/place_report.log

floorplan-check: place
	CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_NETLIST=$(abspath $(SYNTH_NETLIST)) CHECK_CONFIG=$(abspath $(FLOW_CONFIG)) \
	  python3 scripts/listed_misses.py --prefix floorplan_ -- openroad -exit -no_init flow/check_floorplan.tcl

# SPARE CELLS
# The check reads a saved database and builds none: SPARE_CHECK_DB names a file of the results
# (6_final.odb after routing) or any path. SPARE_USED_OK=1 admits spares that a fix in metal has used.
.PHONY: spare-check spare-check-fault
SPARE_CHECK_DB ?= 3_place.odb
SPARE_MIN_CLUSTERS ?= 40
SPARE_MAX_DISTANCE ?= 60
SPARE_USED_OK ?=
SPARE_CHECK_DIR = $(BUILD_DIR)/checks
SPARE_CHECK_FILE = $(if $(filter /%,$(SPARE_CHECK_DB)),$(SPARE_CHECK_DB),$(FLOW_RESULTS)/$(SPARE_CHECK_DB))

# Database, log and SPARE_USED_OK
spare_check = CHECK_DB=$(1) SPARE_CONFIG=$(abspath $(FLOW_CONFIG)) SPARE_MIN_CLUSTERS=$(SPARE_MIN_CLUSTERS) \
  SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) SPARE_USED_OK=$(3) \
  $(LAYPNR) -threads 4 -exit scripts/check_spares.tcl > $(2) 2>&1

spare-check:
	@test -s $(SPARE_CHECK_FILE) || { echo "spare-check: no database $(SPARE_CHECK_FILE)"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR)
	@log=$(SPARE_CHECK_DIR)/spare_check_$(basename $(notdir $(SPARE_CHECK_FILE))).log; \
	$(call spare_check,$(SPARE_CHECK_FILE),$$log,$(SPARE_USED_OK)); status=$$?; \
	if grep -q '^SPARE CHECK' $$log; then sed -n '/^SPARE CHECK/,$$p' $$log; else tail -20 $$log; fi; \
	exit $$status

# The check must fail on a copy of the placed database with one spare removed, one without
# dont_touch, one with an input on a signal net and one on a macro.
SPARE_FAULT_DB = $(abspath $(SPARE_CHECK_DIR))/spare_fault.odb

spare-check-fault:
	@test -s $(FLOW_RESULTS)/3_place.odb || { echo "spare-check-fault: no database $(FLOW_RESULTS)/3_place.odb"; exit 1; }
	mkdir -p $(SPARE_CHECK_DIR)
	FAULT_DB=$(FLOW_RESULTS)/3_place.odb FAULT_OUT=$(SPARE_FAULT_DB) FAULT_EXPECTED=$(SPARE_CHECK_DIR)/spare_fault_expected.txt \
	  $(LAYPNR) -threads 4 -exit tests/faults/spare_faults.tcl > $(SPARE_CHECK_DIR)/spare_fault.log 2>&1 \
	  || (tail -20 $(SPARE_CHECK_DIR)/spare_fault.log; exit 1)
	! $(call spare_check,$(SPARE_FAULT_DB),$(SPARE_CHECK_DIR)/spare_check_fault.log,)
	grep -q '^SPARE CHECK' $(SPARE_CHECK_DIR)/spare_check_fault.log
	@while IFS= read -r line; do \
	  grep -F -- "$$line" $(SPARE_CHECK_DIR)/spare_check_fault.log \
	    || { echo "spare-check-fault: the check did not report: $$line"; exit 1; }; \
	done < $(SPARE_CHECK_DIR)/spare_fault_expected.txt

# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the
# real folder with its inputs one level below.
EQUIV_REAL = $(realpath $(BUILD_DIR))/equiv
EQUIV_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: equiv
equiv: place
	rm -rf $(EQUIV_REAL) && mkdir -p $(EQUIV_REAL)/in
	$(GATESYN) ref --top nectarine_cwb --remove-port scan_out --findings $(EQUIV_REAL)/in/findings.txt \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(EQUIV_REAL)/in/ref.v $(RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL)/in/stages
	RESULTS_DIR=$(FLOW_RESULTS) EQUIV_NETLIST=$(EQUIV_REAL)/in/net.v \
	  $(LAYPNR) -exit tools/eqcheck/write_netlist.tcl > $(EQUIV_REAL)/write_netlist.log 2>&1
	sed -e "s|@LIBERTY@|$(shell echo $(EQUIV_LIBS) | sed -e "s/\([^ ]*\)/'\1'/g" -e 's/ /, /g')|" \
	  tools/eqcheck/job.yaml.in > $(EQUIV_REAL)/job.yaml
	cd $(EQUIV_REAL) && $(EQCHECK) --config job.yaml

# HAND-OFF VIEWS
# One folder for each database: the frozen layout and the ECO. VIEW_DATABASES picks one or both, and a
# missing ECO database or rules file stops the run.
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_DATABASES ?= frozen eco compact 1ghz 1ghz_spare 1ghz_meco
VIEW_CORNERS = SS FF TT
VIEW_MODES = func shift

# The ECO extracts with the kit update's scaled rules, which are generated into the build. The file
# name stands in until the kit update's script fixes it.
ECO_RCX_RULES ?= $(BUILD_DIR)/kit_update/rcx_patterns.rules

VIEW_RESULTS_frozen = $(FLOW_RESULTS)
VIEW_RULES_frozen = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEW_RESULTS_eco = $(abspath $(FLOW_WORK))/results/asap7/nectarine_cwb/eco
VIEW_RULES_eco = $(abspath $(ECO_RCX_RULES))
# The compact derivative is laid out on the updated kit, so it is extracted with the same scaled rules.
VIEW_RESULTS_compact = $(abspath $(BUILD_DIR))/compact/flow/results/asap7/nectarine_cwb/compact
VIEW_RULES_compact = $(abspath $(ECO_RCX_RULES))
# The speed grade likewise, with its period and budgets in the environment of every view step.
VIEW_RESULTS_1ghz = $(abspath $(BUILD_DIR))/1ghz/flow/results/asap7/nectarine_cwb/1ghz
VIEW_RULES_1ghz = $(abspath $(ECO_RCX_RULES))
VIEW_ENV_1ghz = $(shell sed -n 's/^export \([A-Z_]*\) = \(.*\)/\1=\2/p' flow/1ghz/clock.mk)
# The spare-cell base and the metal-only change on it, with the speed grade's period and budgets.
VIEW_RESULTS_1ghz_spare = $(abspath $(BUILD_DIR))/1ghz_spare/flow/results/asap7/nectarine_cwb/1ghz_spare
VIEW_RULES_1ghz_spare = $(abspath $(ECO_RCX_RULES))
VIEW_ENV_1ghz_spare = $(VIEW_ENV_1ghz)
VIEW_RESULTS_1ghz_meco = $(abspath $(BUILD_DIR))/1ghz_meco/flow/results/asap7/nectarine_cwb/1ghz_meco
VIEW_RULES_1ghz_meco = $(abspath $(ECO_RCX_RULES))
VIEW_ENV_1ghz_meco = $(VIEW_ENV_1ghz)

.PHONY: views views-frozen views-eco views-compact views-1ghz views-1ghz_spare views-1ghz_meco views-fault

views: $(addprefix views-,$(VIEW_DATABASES))

views-frozen: $(FINAL_DEF)

# The timing models take the functional constraints as layout reads them (LAYOUT_SCAN_FREE), so that
# they also hold the shift paths through the scan inputs, and without the port driver, whose cell
# would count into every arc. The mode constraints are written as sign-off reads them.
views-frozen views-eco views-compact views-1ghz views-1ghz_spare views-1ghz_meco: views-%:
	@for file in 6_final.odb 6_final.v 6_final.gds; do \
	  test -s $(VIEW_RESULTS_$*)/$$file || { echo "views: the $* database has no $(VIEW_RESULTS_$*)/$$file"; exit 1; }; \
	done
	@test -s $(VIEW_RULES_$*) || { echo "views: the $* extraction rules $(VIEW_RULES_$*) are missing"; exit 1; }
	rm -rf $(VIEWS_DIR)/$* $(VIEWS_DIR)/logs/$*
	mkdir -p $(VIEWS_DIR)/$* $(VIEWS_DIR)/logs/$*
	cp $(VIEW_RESULTS_$*)/6_final.gds $(VIEWS_DIR)/$*/nectarine_cwb.gds
	cp $(VIEW_RESULTS_$*)/6_final.v $(VIEWS_DIR)/$*/nectarine_cwb.v
	grep -v set_driving_cell constraints/func.sdc > $(VIEWS_DIR)/logs/$*/timing_model.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV_$*) LAYOUT_SCAN_FREE=1 VIEW_CORNER=$$corner VIEW_DATABASE=$(VIEW_RESULTS_$*) VIEW_RCX_RULES=$(VIEW_RULES_$*) \
	    VIEW_DIR=$(abspath $(VIEWS_DIR)/$*) VIEW_SDC=$(abspath $(VIEWS_DIR)/logs/$*/timing_model.sdc) \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/scripts/write_views.tcl > $(VIEWS_DIR)/logs/$*/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/$*/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  env -u LAYOUT_SCAN_FREE $(VIEW_ENV_$*) VIEW_MODE=$$mode VIEW_DATABASE=$(VIEW_RESULTS_$*) VIEW_DIR=$(abspath $(VIEWS_DIR)/$*) \
	    VIEW_SDC=$(abspath constraints/$$mode.sdc) \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/scripts/write_view_sdc.tcl > $(VIEWS_DIR)/logs/$*/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/$*/sdc_$$mode.log; exit 1; }; \
	done
	python3 scripts/check_views.py $(VIEWS_DIR)/$*
	for check in $(foreach corner,$(VIEW_CORNERS),$(corner):func) SS:shift; do \
	  corner=$${check%:*}; mode=$${check#*:}; \
	  $(VIEW_ENV_$*) VIEW_CORNER=$$corner VIEW_NETLIST=$(VIEWS_DIR)/$*/nectarine_cwb.v VIEW_SPEF=$(VIEWS_DIR)/$*/nectarine_cwb_$$corner.spef \
	    VIEW_SDC=$(VIEWS_DIR)/$*/nectarine_cwb_$$mode.sdc \
	    openroad -exit -no_init scripts/check_view_timing.tcl > $(VIEWS_DIR)/logs/$*/check_$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/$*/check_$${corner}_$$mode.log; exit 1; }; \
	  grep -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/$*/check_$${corner}_$$mode.log; \
	done
	ls -l $(VIEWS_DIR)/$*

# The view checks must fail on damaged copies of the frozen views.
views-fault:
	test -d $(VIEWS_DIR)/frozen || $(MAKE) views-frozen
	tests/faults/views_faults.sh $(VIEWS_DIR)/frozen $(VIEWS_DIR)/logs/faults
