# ------------------------------------------------------------------------------
# model.mk   Murphi models of the lookup and commit protocol
# ------------------------------------------------------------------------------

MODEL_DIR     ?= model/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS        := messages pipeline

RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model model-check-tools

model-check-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur not found, install the rumur package" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: no C compiler ($(MODEL_CC))" >&2; exit 1; }

# Each verifier must finish inside MODEL_TIMEOUT seconds; a time-out fails.
model: model-check-tools
	@mkdir -p $(MODEL_BUILD)
	@set -e; for m in $(MODELS); do \
	    echo "model: $$m"; \
	    $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off $(MODEL_DIR)/$$m.m -o $(MODEL_BUILD)/$$m.c; \
	    $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$m $(MODEL_BUILD)/$$m.c -lpthread; \
	    timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1 || { \
	        tail -n 40 $(MODEL_BUILD)/$$m.log; echo "model: $$m FAILED" >&2; exit 1; }; \
	    grep -q "No error found" $(MODEL_BUILD)/$$m.log || { echo "model: $$m FAILED" >&2; exit 1; }; \
	    grep -A2 "State Space Explored" $(MODEL_BUILD)/$$m.log | tail -n 1; \
	done
