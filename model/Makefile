# ===========================================================================
# Makefile : model checks of the miss protocol and pipeline
# ===========================================================================

BUILD    := ../build/model
MODELS   := ccc_protocol ccc_pipeline
VARIANTS := 1 2 3 4
THREADS  := 4
LIMIT    := 300

# The pipeline model always has its clock enabled, so a stuck state cannot
# occur there. Its own invariant catches a wedged table instead.
DEADLOCK_ccc_protocol := stuck
DEADLOCK_ccc_pipeline := off

.PHONY: all broken clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.pass)

broken: $(foreach m,$(MODELS),$(foreach k,$(VARIANTS),$(BUILD)/$(m)_broken$(k).fail))

$(BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@echo "checking $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "$*: FAIL, over $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAIL"; sed -n '/error trace/{n;n;p;}' $(BUILD)/$*.log; exit 1; fi
	@echo "$*: pass, $$(grep 'states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@

# Each variant drops one rule and must give a counterexample.
define variant
$(BUILD)/$(1)_broken$(2).m: $(1).m | $(BUILD)
	sed 's/^\( *BROKEN *:\) 0;/\1 $(2);/' $$< > $$@
	grep -q '^ *BROKEN *: $(2);' $$@

DEADLOCK_$(1)_broken$(2) := $(DEADLOCK_$(1))
endef
$(foreach m,$(MODELS),$(foreach k,$(VARIANTS),$(eval $(call variant,$(m),$(k)))))

$(BUILD)/%.fail: $(BUILD)/%.bin
	@rm -f $@
	@echo "checking $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "$*: FAIL, no counterexample in $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -eq 0 ] || ! grep -q 'error trace' $(BUILD)/$*.log; then \
	  echo "$*: FAIL, no counterexample"; exit 1; fi
	@echo "$*: counterexample as intended: $$(sed -n '/error trace/{n;n;p;}' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@

clean:
	rm -rf $(BUILD)
