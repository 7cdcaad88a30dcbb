# ------------------------------------------------------------------------------
# signoff.mk   Sign-off runs of the block and the continuous-integration subset
# ------------------------------------------------------------------------------

SIGNOFF_OUT ?= $(BUILD)/signoff

.PHONY: ci-signoff ci-coverage signoff signoff-timing

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Function checks that need only the sources
ci-signoff:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/ci_signoff

# Line and branch coverage of all bench runs together, in a folder of its own
# so that it can run beside the others
ci-coverage:
	signoff run $(SIGNOFF) --only coverage --out $(BUILD)/ci_coverage

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Every level from the sources to GDS, the sign-off command in full, then the
# project's own checks and the hand-off views with their read-back. The
# command's verdict is kept in its report; the own checks run even when it
# fails, and make fails if any part does. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

signoff: layout
	status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k check-floorplan check-layout check-scan check-xprop cell-classes hold-count check-handoff || status=1; \
	exit $$status

# Timing and electrical checks alone, between layouts
signoff-timing: layout
	signoff run $(SIGNOFF) --only slack,electrical,clocks,sdc,constrained,exceptions --out $(BUILD)/signoff_timing

# ------------------------------------------------------------------------------
# Four-state check of the control outputs
# ------------------------------------------------------------------------------

XPROP_DIR   := $(BUILD)/xprop
XPROP_FILES := $(sort $(wildcard rtl/*.sv)) $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.v) checks/xprop_tb.sv

.PHONY: check-xprop check-xprop-case

check-xprop:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_FILES) > $(XPROP_DIR)/files.f
	$(call SIM_RUN,$(XPROP_DIR)/files.f,tb,xprop_tb,1,$(XPROP_DIR)/cache) > $(XPROP_DIR)/xprop.log 2>&1 \
	    || { tail -5 $(XPROP_DIR)/xprop.log; exit 1; }
	@grep "^xprop:" $(XPROP_DIR)/xprop.log

# With the resets never asserted the dividers stay unknown, and the check
# must say so.
check-xprop-case:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_FILES) > $(XPROP_DIR)/files.f
	@if $(call SIM_RUN,$(XPROP_DIR)/files.f,tb,xprop_tb,1,$(XPROP_DIR)/cache) +skip_reset \
	    > $(XPROP_DIR)/skip_reset.log 2>&1; then \
	    echo "check-xprop-case: the run without reset passed"; exit 1; \
	else \
	    grep -m1 "xprop:" $(XPROP_DIR)/skip_reset.log; echo "check-xprop-case: failed as expected"; \
	fi
