BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

MODELS := cwb_message cwb_pipeline

# The message model has an idle rule once drained, so a stuck state is a deadlock.
# The pipeline model clocks every cycle, so it relies on its liveness property.
DEADLOCK_cwb_message := stuck
DEADLOCK_cwb_pipeline := off

.SUFFIXES:
.SECONDARY:
.PHONY: all clean $(MODELS)
all: $(MODELS)

$(MODELS): %: $(BUILD)/%.log

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits 0 and reports no error in time.
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.part 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "run time $$((end - start)) s, exit $$status" >> $@.part; \
	grep -E "states, .* rules fired|not hit|error|failed|run time" $@.part | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  echo "$*: FAILED (log in $@.part)"; exit 1; \
	fi; \
	mv $@.part $@

clean:
	rm -rf $(BUILD)
