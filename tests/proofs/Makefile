# Proofs that surviving mutants change no output, outside CI: make -C tests/proofs BUILD=DIR
BUILD ?= ../../build/proofs
RTL = ../../rtl
TRACKER_FILES = $(RTL)/cwb_icg.v $(RTL)/cwb_tracker.v $(RTL)/cwb_index_fifo.v
TAG_PIPE_FILES = $(RTL)/cwb_icg.v $(RTL)/cwb_released_table.v $(RTL)/cwb_tag_pipe.v $(RTL)/cwb_tag_ram.v tag_macro_one_set.sv

.PHONY: all mutant94 mutant94-broken mutant104 mutant104-broken

all: mutant94 mutant94-broken mutant104 mutant104-broken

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

# Mutant 104 resets the pseudo-LRU bits to 3'b111 instead of 3'b000. The miter takes the tracker's
# outputs as free inputs under the rules that the tracker's own proof shows first.
mutant104:
	rm -rf $(BUILD)/tracker_allocated && mkdir -p $(BUILD)/tracker_allocated
	cp $(TRACKER_FILES) proof_tracker_allocated.sv tracker_allocated.sby $(BUILD)/tracker_allocated/
	cd $(BUILD)/tracker_allocated && sby -f tracker_allocated.sby > sby.log 2>&1; \
	  tail -3 sby.log; grep -q "DONE (PASS" sby.log
	rm -rf $(BUILD)/mutant104 && mkdir -p $(BUILD)/mutant104
	cp $(TAG_PIPE_FILES) proof_mutant104.sv mutant104.sby $(BUILD)/mutant104/
	python3 mutate_plru_reset.py $(RTL)/cwb_tag_pipe.v $(BUILD)/mutant104/cwb_tag_pipe_mutant.v
	cd $(BUILD)/mutant104 && sby -f mutant104.sby > sby.log 2>&1; \
	  tail -3 sby.log; grep -q "DONE (PASS" sby.log

# The same proof must fail on a mutant that does change the outputs.
mutant104-broken:
	rm -rf $(BUILD)/mutant104_broken && mkdir -p $(BUILD)/mutant104_broken
	cp $(TAG_PIPE_FILES) proof_mutant104.sv mutant104.sby $(BUILD)/mutant104_broken/
	python3 mutate_plru_reset.py $(RTL)/cwb_tag_pipe.v $(BUILD)/mutant104_broken/cwb_tag_pipe_mutant.v --broken
	cd $(BUILD)/mutant104_broken && sby -f mutant104.sby > sby.log 2>&1; \
	  tail -3 sby.log; grep -q "DONE (FAIL\|DONE (UNKNOWN" sby.log
