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

# Every level from the sources to GDS, the sign-off command in full, then the
# project's own checks and the hand-off views with their read-back. The
# command's verdict is kept in its report; the own checks run even when it
# fails, and make fails if any part does. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

#
# The power of each burst at line rate (power-bursts) runs beside the own
# checks, once the full run is over.
signoff: layout
	status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) power-bursts > $(BUILD)/power_bursts.log 2>&1 & bursts=$$!; \
	$(MAKE) -k check-floorplan check-abstract check-layout check-macro-gates check-macro-gates-case gate-timing power-table \
	    check-scan check-xprop cell-classes cell-classes-case hold-count buffer-table check-handoff || status=1; \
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
# release 1.3's 150.674 mW (Brecon-RXD specification, section 17).
BURST_JOBS ?= 4
LINE_RATE_MAX_MW ?= 152.18
BURST_REPORTS = $(BUILD)/signoff_burst1/report.json $(BUILD)/signoff_burst2/report.json
.PHONY: power-bursts-case
power-bursts:
	status=0; \
	pids=; \
	for burst in 1 2; do \
	  signoff run signoff/$(DESIGN)_burst$$burst.toml --only power -j $(BURST_JOBS) \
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
