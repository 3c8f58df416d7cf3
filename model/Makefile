BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
MEMORY_LIMIT_KB ?= 8000000
RUMUR ?= rumur
RUMUR_FLAGS ?= --pack-state off
CC ?= cc

MODELS := cwb_message cwb_pipeline cwb_released cwb_one_push

# The message model has an idle rule once drained, so a stuck state is a deadlock.
# The pipeline model clocks every cycle, so it relies on its liveness property.
DEADLOCK_cwb_message := stuck
DEADLOCK_cwb_pipeline := off
DEADLOCK_cwb_released := off
DEADLOCK_cwb_one_push := off

.SUFFIXES:
.SECONDARY:
.PHONY: all clean $(MODELS)
all: $(MODELS)

$(MODELS): %: $(BUILD)/%.log

$(BUILD):
	mkdir -p $@

# The released-line configuration of the pipeline model has a third line and no snoops.
$(BUILD)/cwb_released.m: cwb_pipeline.m | $(BUILD)
	sed -e 's/^  LINES: 2;/  LINES: 3;/' -e 's/^  SNOOPS: 2;/  SNOOPS: 0;/' $< > $@
	grep -q '^  LINES: 3;' $@ && grep -q '^  SNOOPS: 0;' $@

# With two push entries the released-line configuration never has a push waiting for an entry,
# so it runs again with one.
$(BUILD)/cwb_one_push.m: $(BUILD)/cwb_released.m
	sed -e 's/^  PUSH_ENTRIES: 2;/  PUSH_ENTRIES: 1;/' $< > $@
	grep -q '^  PUSH_ENTRIES: 1;' $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits 0 and reports no error in time.
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	(ulimit -v $(MEMORY_LIMIT_KB); timeout $(TIME_LIMIT) $< > $@.part 2>&1); status=$$?; \
	end=$$(date +%s); \
	echo "run time $$((end - start)) s, exit $$status" >> $@.part; \
	grep -E "states, .* rules fired|not hit|error|failed|run time" $@.part | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  echo "$*: FAILED (log in $@.part)"; exit 1; \
	fi; \
	mv $@.part $@

clean:
	rm -rf $(BUILD)
