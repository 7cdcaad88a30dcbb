# ------------------------------------------------------------------------------
# signoff.mk   Sign-off runs of the block and the continuous-integration subset
# ------------------------------------------------------------------------------

SIGNOFF_OUT ?= $(BUILD)/signoff

.PHONY: ci-signoff ci-coverage signoff signoff-timing power-bursts

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Function checks that need only the sources. CI_TAG gives a second set of
# folders, so that the same checks can run twice side by side to stand for a
# second configuration's.
CI_TAG ?=

ci-signoff:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/ci_signoff$(CI_TAG)

# Line and branch coverage of all bench runs together, in a folder of its own
# so that it can run beside the others
ci-coverage:
	signoff run $(SIGNOFF) --only coverage --out $(BUILD)/ci_coverage$(CI_TAG)

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Both configurations from the sources to GDS: the two layouts side by side,
# then the block's sign-off and own checks, then the derivative's. make
# fails if any part of either does.
CONFIGS := brecon_rxd brecon_rxd_w4

signoff:
	@mkdir -p build
	status=0; pids=; \
	for config in $(CONFIGS); do $(MAKE) layout CONFIG=$$config > build/layout_$$config.log 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(CONFIGS); do tail -n 3 build/layout_$$config.log; done; \
	for config in $(CONFIGS); do \
	    $(MAKE) signoff-config CONFIG=$$config || status=1; \
	done; \
	exit $$status

# Every level of one configuration, the sign-off command in full, then the
# project's own checks and the hand-off views with their read-back. The
# command's verdict is kept in its report; the own checks run even when it
# fails, and make fails if any part does. SIGNOFF_FLAGS=--record renews the
# configuration's rows of runs/signoff.csv from the run. The block's stages
# must equal release 1.7's (check-stages).
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-srams check-floorplan check-abstract check-layout lead-drift check-layout-cases check-macro-gates check-macro-gates-case \
              gate-timing power-table check-scan check-xprop cell-classes cell-classes-case setup-repair-cells setup-repair-cells-case \
              hold-count buffer-table \
              check-handoff $(if $(filter $(DESIGN),$(CONFIG)),check-stages check-stages-case)

#
# The power of each burst at line rate (power-bursts) runs beside the own
# checks, once the full run is over.
#
# An own check that fails is open, not failed, where tb/pending lists it as
# own:CONFIG:CHECK with its figure and cause; it is still run and printed.
# A listed check that passes fails, since its row must then go.
signoff-config: layout
	status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) power-bursts > $(BUILD)/power_bursts.log 2>&1 & bursts=$$!; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) $$check; then passed=1; else passed=0; fi; \
	    listed=$$(grep -c "^own:$(CONFIG):$$check " tb/pending); \
	    if [ $$passed = 1 ] && [ $$listed = 0 ]; then continue; fi; \
	    if [ $$passed = 0 ] && [ $$listed != 0 ]; then echo "OPEN $$check: listed in tb/pending"; continue; fi; \
	    if [ $$passed = 1 ]; then echo "FAIL $$check: passes, but tb/pending lists it"; else echo "FAIL $$check"; fi; \
	    status=1; \
	done; \
	wait $$bursts || status=1; \
	cat $(BUILD)/power_bursts.log; \
	$(MAKE) power-bursts-case || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Power at line rate
# ------------------------------------------------------------------------------

# Each window runs in a sign-off run of its own, the two side by side, since
# each builds and simulates the whole final netlist. Both run even if one
# fails, and the sum then fails on that report, which the sign-off empties at
# the start of every run. The line-rate power may be at most 1 % above
# release 1.3's 150.674 mW in the block (Brecon-RXD specification, section
# 17) and at most 160.5 mW in the derivative (section 20.6).
BURST_JOBS ?= 4
LINE_RATE_MAX_MW_brecon_rxd    := 152.18
LINE_RATE_MAX_MW_brecon_rxd_w4 := 160.5
LINE_RATE_MAX_MW ?= $(LINE_RATE_MAX_MW_$(CONFIG))
BURST_REPORTS = $(BUILD)/signoff_burst1/report.json $(BUILD)/signoff_burst2/report.json
.PHONY: power-bursts-case
power-bursts:
	status=0; \
	pids=; \
	for burst in 1 2; do \
	  signoff run signoff/$(CONFIG)_burst$$burst.toml --only power -j $(BURST_JOBS) \
	    -D build=$(BUILD) --out $(BUILD)/signoff_burst$$burst > $(BUILD)/signoff_burst$$burst.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 3 $(BUILD)/signoff_burst1.log $(BUILD)/signoff_burst2.log; \
	LINE_RATE_MAX_MW=$(LINE_RATE_MAX_MW) python3 -c "$$POWER_BURSTS_SUM" $(BURST_REPORTS) || status=1; \
	exit $$status

# The sum of the same reports against a bound of 100 mW must fail.
power-bursts-case:
	@mkdir -p $(CASES)
	$(call expect_failure,LINE_RATE_MAX_MW=100 python3 -c "$$POWER_BURSTS_SUM" $(BURST_REPORTS),line_rate_bound,power-bursts: line-rate power [0-9.]* mW is over 100)

# Energy over time of both windows, in mW
define POWER_BURSTS_SUM
import json, os, sys

energy = time = 0.0
for path in sys.argv[1:]:
    try:
        report = json.load(open(path))
        status = report["checks"]["power"]["status"]
        figures = [float(report["figures"][name]) for name in ("workload_energy_nj", "workload_ns", "power_mw")]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"power-bursts: {path} gives no power figures ({error!r})")
    if status != "pass":
        sys.exit(f"power-bursts: the power check of {path} is {status}")
    print(f"{path:50s} {figures[1]:10.3f} ns {figures[0]:10.3f} nJ {figures[2]:9.3f} mW")
    energy += figures[0]
    time += figures[1]

if time <= 0:
    sys.exit("power-bursts: the windows hold no time")
try:
    bound = float(os.environ["LINE_RATE_MAX_MW"])
except (KeyError, ValueError) as error:
    sys.exit(f"power-bursts: no bound LINE_RATE_MAX_MW ({error!r})")
power = 1000 * energy / time
if power > bound:
    print(f"FAIL power-bursts: line-rate power {power:.3f} mW is over {bound:.3f} mW, over {time:.3f} ns")
    sys.exit(1)
print(f"PASS power-bursts: line-rate power {power:.3f} mW, at most {bound:.3f} mW, over {time:.3f} ns")
endef
export POWER_BURSTS_SUM

# Timing and electrical checks alone, between layouts
signoff-timing: layout
	signoff run $(SIGNOFF) --only slack,electrical,clocks,sdc,constrained,exceptions --out $(BUILD)/signoff_timing

# ------------------------------------------------------------------------------
# Four-state check of the control outputs
# ------------------------------------------------------------------------------

XPROP_DIR   := $(BUILD)/xprop
XPROP_FILES := $(sort $(wildcard rtl/*.sv)) $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.v) checks/xprop_tb.sv

.PHONY: check-xprop check-xprop-case check-xprop-ways-case

# The run takes the configuration's defines, and its WAYS to compare with the
# one it elaborated.
check-xprop:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_FILES) > $(XPROP_DIR)/files.f
	$(call SIM_RUN,$(XPROP_DIR)/files.f,tb,xprop_tb,1,$(XPROP_DIR)/cache) +ways=$(WAYS) > $(XPROP_DIR)/xprop.log 2>&1 \
	    || { grep "^xprop:" $(XPROP_DIR)/xprop.log; tail -5 $(XPROP_DIR)/xprop.log; exit 1; }
	@grep "^xprop:" $(XPROP_DIR)/xprop.log

# With the resets never asserted the dividers stay unknown, and the check
# must say so.
check-xprop-case:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_FILES) > $(XPROP_DIR)/files.f
	@if $(call SIM_RUN,$(XPROP_DIR)/files.f,tb,xprop_tb,1,$(XPROP_DIR)/cache) +ways=$(WAYS) +skip_reset \
	    > $(XPROP_DIR)/skip_reset.log 2>&1; then \
	    echo "check-xprop-case: the run without reset passed"; exit 1; \
	elif grep -q "xprop: [0-9]* cycles with an unknown control output" $(XPROP_DIR)/skip_reset.log; then \
	    grep -m1 "xprop: [0-9]* cycles" $(XPROP_DIR)/skip_reset.log; echo "check-xprop-case: failed as expected"; \
	else \
	    tail -5 $(XPROP_DIR)/skip_reset.log; echo "check-xprop-case: did not fail on unknown outputs"; exit 1; \
	fi

# A build without the define, while the design description gives WAYS, must
# fail on the ways it elaborated. For the block, whose default is three
# ways, the build takes a define of four instead.
XPROP_CASE_WAYS    := $(if $(filter 3,$(WAYS)),4,3)
XPROP_CASE_DEFINES := $(if $(filter 3,$(WAYS)),RXD_WAYS=4)

check-xprop-ways-case: SIM_DEFINES := $(XPROP_CASE_DEFINES)
check-xprop-ways-case:
	@mkdir -p $(XPROP_DIR)/ways_case
	@printf '%s\n' $(XPROP_FILES) > $(XPROP_DIR)/ways_case/files.f
	@log=$(XPROP_DIR)/ways_case/xprop.log; \
	if $(call SIM_RUN,$(XPROP_DIR)/ways_case/files.f,tb,xprop_tb,1,$(XPROP_DIR)/ways_case/cache) +ways=$(WAYS) \
	    > $$log 2>&1; then \
	    echo "check-xprop-ways-case: the run with defines '$(SIM_DEFINES)' passed"; exit 1; \
	elif grep -q "^xprop: elaborated WAYS $(XPROP_CASE_WAYS), the design description gives $(WAYS)$$" $$log; then \
	    grep "^xprop:" $$log; echo "check-xprop-ways-case: failed as expected, defines '$(SIM_DEFINES)'"; \
	else \
	    tail -5 $$log; echo "check-xprop-ways-case: did not fail on the ways"; exit 1; \
	fi
