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
