# Protocol models

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)/../build/model)
THREADS ?= 4
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16 -pthread

# Rules as the plan first gave them; each variant must fail
MESSAGE_VARIANTS := PLAN_FILLED_KEEPS_ANSWERING PLAN_POISONED_FILL_DISCARDED \
  PLAN_MOVED_FROM_RESULT_ONLY STRICT_NOT_FOUND PLAN_NO_RESERVED_ENTRY
CACHE_VARIANTS := PLAN_NO_HOLD PLAN_VICTIM_ANY_WAY PLAN_INSTALL_IGNORES_LOOKUPS \
  PLAN_ENTRIES_AT_WAY_SEARCH PLAN_NO_RESERVED_ENTRY
SHARD_VARIANTS := PLAN_NO_WRITE_RESERVATION

.PHONY: model counterexamples clean
.SECONDARY:

model: $(BUILD)/messages.pass $(BUILD)/cache.pass $(BUILD)/shard.pass

counterexamples: $(foreach v,$(MESSAGE_VARIANTS),$(BUILD)/messages-$(v).fail) \
  $(foreach v,$(CACHE_VARIANTS),$(BUILD)/cache-$(v).fail) \
  $(foreach v,$(SHARD_VARIANTS),$(BUILD)/shard-$(v).fail)

$(BUILD):
	mkdir -p $@

# Generate the sources of each run
$(BUILD)/messages.m: $(MODEL_DIR)/messages.m | $(BUILD)
	cp $< $@

$(BUILD)/cache.m: $(MODEL_DIR)/pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/shard.m: $(MODEL_DIR)/pipeline.m | $(BUILD)
	sed 's/^  PART: 0;/  PART: 1;/' $< > $@

$(BUILD)/messages-%.m: $(BUILD)/messages.m
	sed 's/^  $*: false;/  $*: true;/' $< > $@

$(BUILD)/cache-%.m: $(BUILD)/cache.m
	sed 's/^  $*: false;/  $*: true;/' $< > $@

$(BUILD)/shard-%.m: $(BUILD)/shard.m
	sed 's/^  $*: false;/  $*: true;/' $< > $@

# Build a verifier
$(BUILD)/%.exe: $(BUILD)/%.m
	@echo "model: generating $*"
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(if $(filter messages%,$*),stuck,stuttering) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $@ $(BUILD)/$*.c

# Run a verifier that must pass
$(BUILD)/%.pass: $(BUILD)/%.exe
	@echo "model: checking $*"
	@start=$$(date +%s); \
	if $< > $(BUILD)/$*.log 2>&1; then \
	  grep -a 'states, ' $(BUILD)/$*.log | tail -1; \
	  echo "model: $* passed in $$(( $$(date +%s) - start )) s"; \
	  touch $@; \
	else \
	  grep -a -A2 'error trace for' $(BUILD)/$*.log; \
	  echo "model: $* FAILED, trace in $(BUILD)/$*.log"; \
	  exit 1; \
	fi

# Run a verifier that must find its counterexample
$(BUILD)/%.fail: $(BUILD)/%.exe
	@echo "model: checking that $* fails"
	@if $< > $(BUILD)/$*.log 2>&1; then \
	  echo "model: $* found no counterexample"; \
	  exit 1; \
	else \
	  grep -a -A2 'error trace for' $(BUILD)/$*.log | grep -a -v '^$$' | tail -1; \
	  touch $@; \
	fi

clean:
	rm -rf $(BUILD)
