# ------------------------------------------------------------------------------
# Makefile   Brecon-RXD build from RTL to placement
# ------------------------------------------------------------------------------

DESIGN    := brecon_rxd
BUILD     := build/$(DESIGN)
THREADS   ?= 8
WAYS      ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF   ?= signoff/$(DESIGN).toml

FLOW_SETTINGS := flow/settings.tcl
SYNTH_DIR     := $(BUILD)/synth
PNR_DIR       := $(BUILD)/pnr
STAMPS        := $(BUILD)/stamps

include tools/tools.mk

# Integrator hooks: testbench and reference model targets
-include tb/tb.mk
-include model/model.mk

export FLOW_HOME THREADS WAYS
export BUILD_DIR := $(PNR_DIR)
export FUNC_SDC SHIFT_SDC

.PHONY: all synth floorplan place flow-ci early eqcheck check-floorplan \
        check-floorplan-cases versions clean FORCE
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the checksums of its inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(strip $(1))"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(if $(strip $(RTL_FILES)),,$(error RTL_FILES is empty: no RTL under rtl/))
	$(call stamp,WAYS=$(WAYS) $(shell $(SYNTH_VERSION)),$(RTL_FILES) tools/synth.tcl $(FUNC_SDC))

$(STAMPS)/floorplan: $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,$(shell $(PNR_VERSION)),$(SYNTH_DIR)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) $(FUNC_SDC))

$(STAMPS)/scan: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,,$(PNR_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS))

$(STAMPS)/pdn: $(PNR_DIR)/2_scan.odb FORCE
	$(call stamp,,$(PNR_DIR)/2_scan.odb flow/pdn.tcl $(FLOW_SETTINGS))

$(STAMPS)/global: $(PNR_DIR)/3_pdn.odb FORCE
	$(call stamp,,$(PNR_DIR)/3_pdn.odb flow/place.tcl $(FLOW_SETTINGS) $(FUNC_SDC))

$(STAMPS)/place: $(PNR_DIR)/3_pdn.odb FORCE
	$(call stamp,,$(PNR_DIR)/3_pdn.odb flow/place.tcl $(FLOW_SETTINGS) $(FUNC_SDC))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

floorplan: $(PNR_DIR)/3_pdn.odb

$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(PNR_DIR)
	SYNTH_NETLIST=$(SYNTH_DIR)/synth.v $(PNR_RUN) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/1_floorplan.log; exit 1; }
	@grep -E "^floorplan:" $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/2_scan.odb: $(STAMPS)/scan
	$(PNR_RUN) flow/scan_swap.tcl > $(PNR_DIR)/2_scan.log 2>&1 || { tail -20 $(PNR_DIR)/2_scan.log; exit 1; }
	@grep -E "^scan_swap:" $(PNR_DIR)/2_scan.log

$(PNR_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(PNR_RUN) flow/pdn.tcl > $(PNR_DIR)/3_pdn.log 2>&1 || { tail -20 $(PNR_DIR)/3_pdn.log; exit 1; }
	@grep -E "PSM-0040" $(PNR_DIR)/3_pdn.log

$(PNR_DIR)/4_global.def: $(STAMPS)/global
	PLACE_STOP=global $(PNR_RUN) flow/place.tcl > $(PNR_DIR)/4_global.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/4_global.log; exit 1; }
	@grep -cE "^scan: chain" $(PNR_DIR)/4_global.log

place: $(PNR_DIR)/5_place.def

$(PNR_DIR)/5_place.def: $(STAMPS)/place
	$(PNR_RUN) flow/place.tcl > $(PNR_DIR)/5_place.log 2>&1 || { tail -20 $(PNR_DIR)/5_place.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The CI subset: synthesis, floorplan and global placement, then the early
# sign-off on constraints and taps, and the floorplan and scan targets.
flow-ci: $(PNR_DIR)/4_global.def
	$(MAKE) early check-floorplan EARLY_DEF=$(PNR_DIR)/4_global.def \
	    CHECK_DEF=$(PNR_DIR)/4_global.def CHECK_STAGE=global

EARLY_DEF ?= $(PNR_DIR)/5_place.def
early: $(EARLY_DEF)
	signoff run $(SIGNOFF) --early $(EARLY_DEF) --out $(BUILD)/early

CHECK_DEF   ?= $(PNR_DIR)/5_place.def
CHECK_STAGE ?= place
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) checks/floorplan_check.tcl

# A DEF with one lookup macro turned away from its channel must fail on
# orientation. The case holds macros and pins alone, so its utilization
# fails as well.
check-floorplan-cases:
	@mkdir -p $(BUILD)
	@CHECK_DEF=tests/cases/macro_flipped.def CHECK_STAGE=global \
	    $(PNR_RUN) checks/floorplan_check.tcl > $(BUILD)/macro_flipped.log 2>&1; \
	if grep -q "^FAIL orientation" $(BUILD)/macro_flipped.log; then \
	    grep "^FAIL orientation" $(BUILD)/macro_flipped.log; echo "check-floorplan-cases: macro_flipped.def failed as expected"; \
	else \
	    cat $(BUILD)/macro_flipped.log; echo "check-floorplan-cases: macro_flipped.def did not fail on orientation"; exit 1; \
	fi

# The proof runs in the resolved build folder, since build/ is a link.
EQ_DIR     = $(shell realpath -m $(BUILD))/equivalence
EQ_NETLIST ?= $(PNR_DIR)/4_global.v
eqcheck: $(PNR_DIR)/4_global.def
	@mkdir -p $(EQ_DIR)/in
	$(EQ_REFERENCE) $(foreach lib,$(EQ_LIBS),--lib $(lib)) -o $(EQ_DIR)/in/reference.v $(RTL_FILES)
	$(EQ_JOB) $(EQ_DIR) $(EQ_NETLIST) $(SYNTH_DIR)/stages $(EQ_LIBS)
	cd $(EQ_DIR) && $(EQ_RUN) job.yaml

# ------------------------------------------------------------------------------
# Integrator hooks
# ------------------------------------------------------------------------------

# test:    from tb/tb.mk
# model:   from model/model.mk
# signoff: full sign-off run, to be added with its own include

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(EQ_VERSION); $(SIM_VERSION)

clean:
	rm -rf $(BUILD)

FORCE:
