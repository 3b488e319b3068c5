# ============================================================================
# murphi.mk
# Generate, compile and run the Murphi models
# ============================================================================

# ============================================================================
# Settings
# ============================================================================

MODEL_DIR    := model/murphi
MODEL_BUILD  := build/murphi

RUMUR        ?= rumur
CC           ?= cc
THREADS      ?= 4

# rule broken on purpose, 0 for the correct rules
BANK_FAULT     ?= 0
SELECTOR_FAULT ?= 0

RUMUR_FLAGS  := --threads $(THREADS) --deadlock-detection stuck
CFLAGS_MODEL := -O2 -mcx16

MODELS       := ddr2_bank selector_pipeline

.PHONY: model model-clean
model: $(MODELS:%=$(MODEL_BUILD)/%.result)

# ============================================================================
# Generate
# ============================================================================

# The fault number is written into the FAULT constant of a copy, so the
# model in the checkout always runs with the correct rules.
$(MODEL_BUILD)/ddr2_bank.m: $(MODEL_DIR)/ddr2_bank.m FORCE
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  FAULT *: \)0;/\1$(BANK_FAULT);/' $< > $@.tmp
	cmp -s $@.tmp $@ || mv $@.tmp $@
	rm -f $@.tmp

$(MODEL_BUILD)/selector_pipeline.m: $(MODEL_DIR)/selector_pipeline.m FORCE
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  FAULT *: \)0;/\1$(SELECTOR_FAULT);/' $< > $@.tmp
	cmp -s $@.tmp $@ || mv $@.tmp $@
	rm -f $@.tmp

$(MODEL_BUILD)/ddr2_bank.c: $(MODEL_BUILD)/ddr2_bank.m
	$(RUMUR) --quiet $(RUMUR_FLAGS) --output $@ $<

# the pipeline state fits in memory, so unpacked states buy speed
$(MODEL_BUILD)/selector_pipeline.c: $(MODEL_BUILD)/selector_pipeline.m
	$(RUMUR) --quiet $(RUMUR_FLAGS) --pack-state off --output $@ $<

# ============================================================================
# Compile
# ============================================================================

$(MODEL_BUILD)/ddr2_bank: $(MODEL_BUILD)/ddr2_bank.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

$(MODEL_BUILD)/selector_pipeline: $(MODEL_BUILD)/selector_pipeline.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# ============================================================================
# Run
# ============================================================================

# The checker exits non-zero on an error, and the log must also say so in
# words, so a crash or a truncated run fails as well.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/% FORCE
	@echo "model $*"
	@start=$$(date +%s); \
	./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -1; \
	echo "  wall time $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -m1 -E 'Assertion failed|failed$$|deadlock' $(MODEL_BUILD)/$*.log; \
	  echo "model $* FAILED, trace in $(MODEL_BUILD)/$*.log"; \
	  rm -f $@; exit 1; \
	fi; \
	echo "model $* passed" > $@

model-clean:
	rm -rf $(MODEL_BUILD)

FORCE:
