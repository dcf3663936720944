MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD     := $(abspath $(MODEL_DIR)../build/model)
RUMUR     ?= rumur
CC        ?= cc
THREADS   ?= 4
LIMIT     ?= 300

MODELS := bank_pipeline messages

.PHONY: all broken late-wake clean

all: $(MODELS:%=run-%)

# GENERATE AND COMPILE
$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(MODEL_DIR)%.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads 1 --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# RUN
# A verifier that is stopped by the time limit fails like one that reports an error.
run-%: $(BUILD)/%.bin
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	{ sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/$*.log; grep -E 'not hit|violated' $(BUILD)/$*.log; } | \
	  sed 's/^[[:space:]]*/$*: /' | head -5; \
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(LIMIT) s"; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then echo "$*: FAIL"; exit 1; fi; \
	echo "$*: PASS"

# VARIANTS
# Each variant rewrites one line of a model, and the grep stops a silent miss of the substitution.
# Cover statements are dropped, because the verifier skips the liveness check after a missed cover.
define variant
$(BUILD)/$(1)_$(2).m: $(MODEL_DIR)$(1).m $(MODEL_DIR)Makefile | $(BUILD)
	sed -e '$(3)' -e '/^ *cover /d' $$< > $$@
	grep -q '$(4)' $$@
endef

$(eval $(call variant,bank_pipeline,no_bypass,s/^  BYPASS: true;/  BYPASS: false;/,^  BYPASS: false;))
$(eval $(call variant,bank_pipeline,no_miss_push,s/^        pushes := pushes + 1;/        pushes := pushes;/,^        pushes := pushes;))
$(eval $(call variant,bank_pipeline,wrong_line,s/^      walk_line := staged_line;/      walk_line := 0;/,^      walk_line := 0;))
$(eval $(call variant,bank_pipeline,hold_stuck,s/^    miss_hold := free_count < MISS_HOLD_BELOW;/    miss_hold := free_count <= MISS_DEPTH;/,^    miss_hold := free_count <= MISS_DEPTH;))
$(eval $(call variant,bank_pipeline,late_wake,s/^  REPLAY_WAKE_SAME_CYCLE: true;/  REPLAY_WAKE_SAME_CYCLE: false;/,^  REPLAY_WAKE_SAME_CYCLE: false;))

$(eval $(call variant,messages,window_overrun,s/^    \& dispatched < drained + WINDOW/    \& dispatched <= drained + WINDOW/,^    & dispatched <= drained + WINDOW))
$(eval $(call variant,messages,no_wake,s/^        replay\[b\]\[i\].ready := true;/        replay[b][i].ready := false;/,^        replay\[b\]\[i\].ready := false;))

BROKEN := bank_pipeline_no_bypass bank_pipeline_no_miss_push bank_pipeline_wrong_line bank_pipeline_hold_stuck \
          messages_window_overrun messages_no_wake

# Expected to fail, every variant with the property named in the models document.
broken:
	$(MAKE) -k $(BROKEN:%=run-%)

late-wake: run-bank_pipeline_late_wake

clean:
	rm -rf $(BUILD)

.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.bin $(BUILD)/%.m
