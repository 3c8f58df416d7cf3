# Random sweep of the testbench in Verilator, outside CI: make sweep SWEEP_SEEDS=300
# Each seed runs one of the random runs or the ways run, chosen by the seed modulo 4.
SWEEP_SEEDS ?= 300
SWEEP_FIRST ?= 1000
SWEEP_JOBS ?= 4
SWEEP_DIR ?= $(BUILD_DIR)/sweep
SWEEP_RTL_DIR ?= rtl
SWEEP_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SWEEP_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SWEEP_RTL := $(addprefix $(SWEEP_RTL_DIR)/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
SWEEP_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

SWEEP_ARGS_0 = +test=random
SWEEP_ARGS_1 = +test=random +pressure=50 +snoop_pct=8
SWEEP_ARGS_2 = +test=random +pressure=0 +snoop_pct=1
SWEEP_ARGS_3 = +test=ways

SWEEP_LIST := $(shell seq $(SWEEP_FIRST) $$(( $(SWEEP_FIRST) + $(SWEEP_SEEDS) - 1 )))
SWEEP_RESULTS = $(SWEEP_LIST:%=$(SWEEP_DIR)/runs/%.result)

.PHONY: sweep sweep-runs

sweep:
	rm -rf $(SWEEP_DIR)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(SWEEP_JOBS) sweep-runs; \
	echo "sweep: $(SWEEP_SEEDS) seeds from $(SWEEP_FIRST) in $$(( $$(date +%s) - start )) s"
	@cat $(SWEEP_DIR)/runs/*.result | grep -v "^pass" | sort -n > $(SWEEP_DIR)/failed.txt || true
	@cat $(SWEEP_DIR)/failed.txt
	@failed=$$(wc -l < $(SWEEP_DIR)/failed.txt); \
	echo "sweep: $$(( $(SWEEP_SEEDS) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

sweep-runs: $(SWEEP_RESULTS)

$(SWEEP_DIR)/obj/bench:
	@test -f "$(SWEEP_CELLS)" || { echo "FAIL sweep: no kit cell models at $(SWEEP_CELLS)"; exit 1; }
	mkdir -p $(SWEEP_DIR)/runs
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique -j 4 \
	  --top-module cwb_tb -Mdir $(SWEEP_DIR)/obj -o bench \
	  $(SWEEP_RTL) -v $(SWEEP_CELLS) $(SWEEP_BENCH) > $(SWEEP_DIR)/build.log 2>&1 \
	  || { tail -20 $(SWEEP_DIR)/build.log; exit 1; }

# A run passes when it ends on BENCH PASS with no BENCH FAIL; a crash or a time-out fails it.
$(SWEEP_DIR)/runs/%.result: $(SWEEP_DIR)/obj/bench
	@args="$(SWEEP_ARGS_$(shell expr $* % 4)) +seed=$*"; \
	timeout 600 $(SWEEP_DIR)/obj/bench $$args +period_ns=$(SWEEP_PERIOD) > $(SWEEP_DIR)/runs/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && tail -20 $(SWEEP_DIR)/runs/$*.log | grep -q "^BENCH PASS" \
	   && ! grep -q "BENCH FAIL" $(SWEEP_DIR)/runs/$*.log; then \
	  echo "pass $$args" > $@; \
	else \
	  echo "$* FAIL $$args (exit $$status, $(SWEEP_DIR)/runs/$*.log)" > $@; \
	fi
