# ======================================================================
# model.mk   Murphi model checks of the protocols
# ======================================================================

MODEL_SOURCE  := model/murphi
MODEL_DIR     ?= build/model
MODEL_NAMES   := return_order header_cache return_free_list return_grant_pipeline
MODEL_SECONDS ?= 300
MODEL_THREADS ?= 2

# The grant pipeline model searches about 11 million states, which takes
# about 15 minutes at two threads and 7 at four.
SECONDS_return_grant_pipeline ?= 1800

# Each variant sets one rule of its model to false and passes only when
# the verifier stops on the error named here.
MODEL_VARIANTS           := RESERVE_ON_GRANT FALL_AFTER_START LATER_PAGES_LOW
ERROR_RESERVE_ON_GRANT   := line finds no free slot
ERROR_FALL_AFTER_START   := deadlock
ERROR_LATER_PAGES_LOW    := line of a page that has no slot map

PIPELINE_VARIANTS        := COUNT_ON_ARRIVAL THREE_CYCLE_TAIL MASK_ON_ARRIVAL
ERROR_COUNT_ON_ARRIVAL   := next-page line arrives at a lane without a grant
ERROR_THREE_CYCLE_TAIL   := next-page line arrives at a lane without a grant
ERROR_MASK_ON_ARRIVAL    := next-page line arrives at a lane without a grant

.PHONY: model

model: $(addprefix murphi-,$(MODEL_NAMES)) $(addprefix variant-,$(MODEL_VARIANTS)) \
       $(addprefix pipeline-variant-,$(PIPELINE_VARIANTS))

# A verifier that errs, runs out of time or prints no verdict fails the
# target, so an unfinished search never passes.
murphi-%: $(MODEL_SOURCE)/%.m
	@command -v rumur >/dev/null || { echo "FAIL model $*: rumur not installed"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(or $(SECONDS_$*),$(MODEL_SECONDS)) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 \
	  || { tail -40 $(MODEL_DIR)/$*.log; echo "FAIL model $*"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log \
	  || { tail -40 $(MODEL_DIR)/$*.log; echo "FAIL model $*"; exit 1; }
	grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -1
	@echo "PASS model $*"

# ----------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------

define run_variant
	@command -v rumur >/dev/null || { echo "FAIL variant $*: rumur not installed"; exit 1; }
	mkdir -p $(MODEL_DIR)
	sed 's/^\(  $* *:\) true;/\1 false;/' $< > $(MODEL_DIR)/variant_$*.m
	grep -q '^  $* *: false;' $(MODEL_DIR)/variant_$*.m \
	  || { echo "FAIL variant $*: rule not found"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/variant_$*.c $(MODEL_DIR)/variant_$*.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/variant_$* $(MODEL_DIR)/variant_$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/variant_$* > $(MODEL_DIR)/variant_$*.log 2>&1; \
	  test $$? -eq 1 || { tail -20 $(MODEL_DIR)/variant_$*.log; echo "FAIL variant $*: no error found"; exit 1; }
	grep -A2 "error trace for the error" $(MODEL_DIR)/variant_$*.log | grep -qF "$(ERROR_$*)" \
	  || { tail -40 $(MODEL_DIR)/variant_$*.log; echo "FAIL variant $*: not the expected error"; exit 1; }
	grep -A2 "State Space Explored" $(MODEL_DIR)/variant_$*.log | tail -1
	@echo "PASS variant $*: $(ERROR_$*)"
endef

variant-%: $(MODEL_SOURCE)/return_free_list.m
	$(run_variant)

pipeline-variant-%: $(MODEL_SOURCE)/return_grant_pipeline.m
	$(run_variant)
