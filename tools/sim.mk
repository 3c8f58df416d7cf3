# Four-state simulation of the RTL in Poppy.
SIM_MK_INCLUDED := 1
CHECKS_DIR ?= $(BUILD_DIR)/checks
XCHECK_SEED ?= 1

.PHONY: xcheck-rtl

# No control output may be unknown after reset and the tag clear.
xcheck-rtl:
	tools/xcheck.sh $(CHECKS_DIR)/xcheck $(XCHECK_SEED)

# Every testbench run in the four-state simulator, beside sign-off's Verilator runs.
.PHONY: bench-4state
bench-4state:
	tools/bench4.sh $(CHECKS_DIR)/bench4
