# KIT UPDATE ECO
# eco/eco.tcl runs in laypnr on the frozen routed database and writes the variant eco beside it. ORFS's
# final report and GDS merge then finish that variant with the kit update's RC values and rules.
ECO_LOGS = $(abspath $(FLOW_WORK))/logs/asap7/nectarine_cwb/eco
ECO_START = $(FLOW_RESULTS)/6_final.odb
ECO_DONT_USE = $(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config.mk)
KIT_FAULT_DIR = $(BUILD_DIR)/kit_update_fault

.PHONY: eco kit-update-check kit-update-fault

eco: $(ECO_DEF)

# The frozen database is built only when it is missing.
$(ECO_START):
	$(MAKE) final-def

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) $(KIT_UPDATE) eco/eco.tcl eco/replacements.tcl \
  constraints/func.sdc constraints/shift.sdc flow/config.mk
	test -n "$(ECO_DONT_USE)"
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_START=$(ECO_START) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	  KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  ECO_FUNC_SDC=$(abspath constraints/func.sdc) ECO_SHIFT_SDC=$(abspath constraints/shift.sdc) \
	  ECO_DONT_USE="$(ECO_DONT_USE)" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit eco/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || (tail -30 $(ECO_LOGS)/eco.log; exit 1)
	grep -E "^(FIGURE|PASS|INFO eco)" $(ECO_LOGS)/eco.log

$(ECO_DEF): $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco RCX_RULES=$(abspath $(KIT_UPDATE_DIR))/rcx_patterns.rules \
	  LAYER_PARASITICS_FILE=$(abspath $(KIT_UPDATE_DIR))/setRC.tcl do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds

# KIT UPDATE CHECKS
# A small netlist is repaired with the ban applied: power recovery and setup repair must pick no
# banned master.
kit-update-check: check-kit-update
	KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) CHECK_NETLIST=$(abspath tests/cases/kit_ban.v) \
	  $(LAYPNR) -threads 1 -exit scripts/check_kit_ban.tcl > $(KIT_UPDATE_DIR)/kit_ban.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|INFO|PASS|FAIL)" $(KIT_UPDATE_DIR)/kit_ban.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS kit_ban" $(KIT_UPDATE_DIR)/kit_ban.log

# Both checks must fail on the installed kit as it stands: RC values and rules unscaled, and an
# empty set_dont_use beside the full list of banned cells.
kit-update-fault: $(KIT_UPDATE)
	rm -rf $(KIT_FAULT_DIR) && mkdir -p $(KIT_FAULT_DIR)
	cp $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(KIT_FAULT_DIR)/
	cp $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_FAULT_DIR)/
	echo "set_dont_use {}" > $(KIT_FAULT_DIR)/dont_use.tcl
	! python3 scripts/check_kit_update.py $(KIT_FAULT_DIR) --platform $(FLOW_HOME)/platforms/asap7 \
	  > $(KIT_FAULT_DIR)/check_kit_update.log 2>&1
	grep "^FAIL kit_update" $(KIT_FAULT_DIR)/check_kit_update.log
	grep "setRC.tcl scales the capacitance of M1 by 1.00000" $(KIT_FAULT_DIR)/check_kit_update.log
	grep "rows of M7 are not scaled by 1.05" $(KIT_FAULT_DIR)/check_kit_update.log
	grep "dont_use.tcl leaves out" $(KIT_FAULT_DIR)/check_kit_update.log
	! env KIT_UPDATE_DIR=$(abspath $(KIT_FAULT_DIR)) CHECK_NETLIST=$(abspath tests/cases/kit_ban.v) \
	  $(LAYPNR) -threads 1 -exit scripts/check_kit_ban.tcl > $(KIT_FAULT_DIR)/kit_ban.log 2>&1
	grep "^FAIL kit_ban: the repair picked banned masters" $(KIT_FAULT_DIR)/kit_ban.log

# METAL-ONLY ECO: HALT ON ERROR
# The patched RTL is synthesized twice: as the speed grade is, for the equivalence checks, and onto
# the spare cells' masters alone, as the patch whose changed cones go onto spares.
SPARE_MASTERS := $(shell python3 -c 'import re; s=open("flow/1ghz_spare/config.mk").read().replace("\\\n"," "); m=re.search(r"export SPARE_MIX = (.*)",s).group(1).split(); t=re.search(r"export SPARE_TIE_CELL = (\S+)",s).group(1); print(" ".join(sorted(set(m[1::3]+[t, t.replace("LO","HI")]))))')

.PHONY: meco-synth meco-patch-synth

meco-synth: $(MECO_DESIGN) $(KIT_UPDATE) $(RVT_ARC_MISMATCH)
	$(GHZ) BUILD_DIR=$(MECO_BUILD) RTL_FILES="$(MECO_RTL_FILES)" synth

meco-patch-synth: $(MECO_DESIGN) $(KIT_UPDATE) $(RVT_ARC_MISMATCH)
	$(GHZ) BUILD_DIR=$(MECO_BUILD)/patch RTL_FILES="$(MECO_RTL_FILES)" SYNTH_ONLY_CELLS="$(SPARE_MASTERS)" synth

# The stage runs on the spare base's routed database: the patch is computed onto free spares
# (eco/spare_patch.py), applied and routed in laypnr (eco/halt_on_error/meco.tcl), and the flow's
# final report and GDS merge finish the variant 1ghz_meco in the ECO's build folder.
SPARE_RESULTS = $(abspath $(SPARE_BUILD))/flow/results/asap7/nectarine_cwb/1ghz_spare
MECO_RESULTS = $(abspath $(MECO_BUILD))/flow/results/asap7/nectarine_cwb/1ghz_meco
MECO_REPORTS = $(abspath $(MECO_BUILD))/flow/reports/asap7/nectarine_cwb/1ghz_meco
MECO_LOGS = $(abspath $(MECO_BUILD))/flow/logs/asap7/nectarine_cwb/1ghz_meco
MECO_PATCH_NETLIST = $(MECO_BUILD)/patch/synth/nectarine_cwb.v
MECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
# Rerouted nets keep to the layers up to this one.
MECO_MAX_LAYER ?= M4

.PHONY: meco meco-edits meco-final-def

meco: meco-final-def

$(SPARE_RESULTS)/6_final.odb:
	$(MAKE) 1ghz_spare-final-def

$(MECO_RESULTS)/edits.tcl: $(SPARE_RESULTS)/6_final.odb eco/spare_patch.py $(MECO_DESIGN)
	$(MAKE) meco-patch-synth
	mkdir -p $(MECO_RESULTS) $(MECO_REPORTS) $(MECO_LOGS)
	python3 eco/spare_patch.py --base-netlist $(SPARE_RESULTS)/6_final.v --base-def $(SPARE_RESULTS)/6_final.def \
	  --patch-netlist $(MECO_PATCH_NETLIST) --liberty $(MECO_LIBERTY) \
	  --out-tcl $@ --report $(MECO_REPORTS)/patch.txt > $(MECO_LOGS)/patch.log 2>&1 \
	  || (tail -30 $(MECO_LOGS)/patch.log; exit 1)
	sed -n '/^SPARES USED/,/^SPARES LEFT/p' $(MECO_REPORTS)/patch.txt

meco-edits: $(MECO_RESULTS)/edits.tcl

$(MECO_RESULTS)/6_1_fill.odb: $(MECO_RESULTS)/edits.tcl eco/halt_on_error/meco.tcl
	MECO_START=$(SPARE_RESULTS)/6_final.odb MECO_START_SDC=$(SPARE_RESULTS)/6_final.sdc MECO_EDITS=$< \
	  MECO_RESULTS=$(MECO_RESULTS) MECO_REPORTS=$(MECO_REPORTS) MECO_MAX_LAYER=$(MECO_MAX_LAYER) \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit eco/halt_on_error/meco.tcl > $(MECO_LOGS)/meco.log 2>&1 \
	  || (tail -30 $(MECO_LOGS)/meco.log; exit 1)
	grep -E "^(FIGURE|PASS|INFO meco: [0-9])" $(MECO_LOGS)/meco.log

meco-final-def: $(MECO_RESULTS)/6_1_fill.odb
	$(SPARE) BUILD_DIR=$(MECO_BUILD) FLOW_VARIANT=1ghz_meco meco-finish

# In the ECO's own make call, whose build folder and variant are the ECO's.
meco-finish:
	$(ORFS) do-6_report do-gds
	test -s $(FLOW_RESULTS)/6_final.def
	test -s $(FLOW_RESULTS)/6_final.gds
