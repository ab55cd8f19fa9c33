# ======================================================================
# model.mk   Murphi model checks of the protocols
# ======================================================================

MODEL_SOURCE  := model/murphi
MODEL_DIR     ?= build/model
MODEL_NAMES   := return_order header_cache
MODEL_SECONDS ?= 300
MODEL_THREADS ?= 2

.PHONY: model

model: $(addprefix murphi-,$(MODEL_NAMES))

# A verifier that errs, runs out of time or prints no verdict fails the
# target, so an unfinished search never passes.
murphi-%: $(MODEL_SOURCE)/%.m
	@command -v rumur >/dev/null || { echo "FAIL model $*: rumur not installed"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 \
	  || { tail -40 $(MODEL_DIR)/$*.log; echo "FAIL model $*"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log \
	  || { tail -40 $(MODEL_DIR)/$*.log; echo "FAIL model $*"; exit 1; }
	grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -1
	@echo "PASS model $*"
