# Proofs that surviving mutants change no output, outside CI: make -C tests/proofs BUILD=DIR
BUILD ?= ../../build/proofs
RTL = ../../rtl
TRACKER_FILES = $(RTL)/cwb_icg.v $(RTL)/cwb_tracker.v $(RTL)/cwb_index_fifo.v

.PHONY: all mutant94 mutant94-broken

all: mutant94 mutant94-broken

# Mutant 94 lets push_pulled[17] change during a core reset.
mutant94:
	rm -rf $(BUILD)/mutant94 && mkdir -p $(BUILD)/mutant94
	cp $(TRACKER_FILES) proof_mutant94.sv mutant94.sby $(BUILD)/mutant94/
	python3 mutate_push_pulled.py $(RTL)/cwb_tracker.v $(BUILD)/mutant94/cwb_tracker_mutant.v
	cd $(BUILD)/mutant94 && sby -f mutant94.sby > sby.log 2>&1; \
	  tail -3 sby.log; grep -q "DONE (PASS" sby.log

# The same proof must fail on a mutant that does change the outputs.
mutant94-broken:
	rm -rf $(BUILD)/mutant94_broken && mkdir -p $(BUILD)/mutant94_broken
	cp $(TRACKER_FILES) proof_mutant94.sv mutant94.sby $(BUILD)/mutant94_broken/
	python3 mutate_push_pulled.py $(RTL)/cwb_tracker.v $(BUILD)/mutant94_broken/cwb_tracker_mutant.v --broken
	cd $(BUILD)/mutant94_broken && sby -f mutant94.sby > sby.log 2>&1; \
	  tail -3 sby.log; grep -q "DONE (FAIL\|DONE (UNKNOWN" sby.log
