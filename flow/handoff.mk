# ------------------------------------------------------------------------------
# handoff.mk   Hand-off views of the block and their read-back
# ------------------------------------------------------------------------------

HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_DB   ?= $(PNR_DIR)/final.odb
HANDOFF_DEF  ?= $(PNR_DIR)/final.def
HANDOFF_GDS  ?= $(PNR_DIR)/final.gds
HANDOFF_SDC  := $(HANDOFF_WORK)/func_model.sdc
READBACK_DIR := $(BUILD)/handoff_readback

# Open tools for the read-back
READBACK_RUN := openroad -no_splash -exit
GDS_READ     := $(PYTHON_EXE) -c

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _lvs.v _func.sdc _shift.sdc \
                   _slow.lib _fast.lib _slow.spef _fast.spef)

.PHONY: handoff check-handoff check-handoff-case

handoff: $(HANDOFF_DIR)/manifest.txt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Step, then the SDC that the step reads.
define handoff_step
	@mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); \
	HANDOFF_STEP=$(1) HANDOFF_SDC=$(2) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(PNR_SIGNOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }; \
	grep -E "^handoff:" $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) in $$(( $$(date +%s) - start )) s"
endef

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_lvs.v &: \
        $(HANDOFF_DB) flow/handoff.tcl $(FLOW_SETTINGS) $(PNR_SIGNOFF_SETUP)
	$(call handoff_step,views,)

$(HANDOFF_DIR)/$(DESIGN)_func.sdc: $(HANDOFF_DB) $(FUNC_SDC) flow/handoff.tcl $(FLOW_SETTINGS) $(PNR_SIGNOFF_SETUP)
	$(call handoff_step,func,$(FUNC_SDC))

$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(HANDOFF_DB) $(SHIFT_SDC) flow/handoff.tcl $(FLOW_SETTINGS) $(PNR_SIGNOFF_SETUP)
	$(call handoff_step,shift,$(SHIFT_SDC))

# The timing model is written from the func constraints without their
# driving cells, which would otherwise be counted into every arc.
$(HANDOFF_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@if ! grep -q '^set_driving_cell' $< || grep -q 'set_driving_cell' $@; then \
	    echo "handoff: driving cells of $< not found on lines of their own"; rm -f $@; exit 1; \
	fi

$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DB) $(HANDOFF_SDC) flow/handoff.tcl $(FLOW_SETTINGS) $(PNR_SIGNOFF_SETUP)
	$(call handoff_step,$*,$(HANDOFF_SDC))

# The flow's merged GDS is handed over as it is.
$(HANDOFF_DIR)/$(DESIGN).gds: FORCE
	@test -s $(HANDOFF_GDS) || { echo "handoff: no merged GDS at $(HANDOFF_GDS)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_GDS) $@ || cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && { \
	    printf '# %-22s %12s  %s\n' view bytes sha256; \
	    for view in $(notdir $(HANDOFF_VIEWS)); do \
	        printf '%-24s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); \
	    done; } > manifest.txt.new && mv manifest.txt.new manifest.txt
	@cat $@

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

# Side, folder, settings, log name.
define readback_step
	@mkdir -p $(2)
	READBACK_SIDE=$(1) READBACK_DIR=$(2) HANDOFF_DIR=$(HANDOFF_DIR) $(3) \
	    $(READBACK_RUN) checks/handoff_readback.tcl > $(2)/$(4).log 2>&1 || { tail -20 $(2)/$(4).log; exit 1; }
endef

$(READBACK_DIR)/model_%.txt: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_func.sdc \
        checks/handoff_readback.tcl checks/handoff_pair.v
	$(call readback_step,model,$(READBACK_DIR),READBACK_CORNER=$* READBACK_LIB=$<,model_$*)

$(READBACK_DIR)/flat_%.txt: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DEF) $(HANDOFF_SDC) checks/handoff_readback.tcl
	$(call readback_step,flat,$(READBACK_DIR),READBACK_CORNER=$* READBACK_DEF=$(HANDOFF_DEF) READBACK_SDC=$(HANDOFF_SDC),flat_$*)

$(READBACK_DIR)/netlist_simulation.txt: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_func.sdc checks/handoff_readback.tcl
	$(call readback_step,netlist,$(READBACK_DIR),READBACK_FORM=simulation,netlist_simulation)

$(READBACK_DIR)/netlist_lvs.txt: $(HANDOFF_DIR)/$(DESIGN)_lvs.v $(HANDOFF_DIR)/$(DESIGN)_shift.sdc checks/handoff_readback.tcl
	$(call readback_step,netlist,$(READBACK_DIR),READBACK_FORM=lvs,netlist_lvs)

$(READBACK_DIR)/gds.txt: $(HANDOFF_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	$(GDS_READ) 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    top = layout.top_cell(); box = top.dbbox(); print("gds %s %.3f %.3f" % (top.name, box.width(), box.height()))' \
	    $< > $@.new && mv $@.new $@

READBACK_FIGURES := $(addprefix $(READBACK_DIR)/,model_slow.txt model_fast.txt flat_slow.txt flat_fast.txt \
                      netlist_simulation.txt netlist_lvs.txt gds.txt)

check-handoff: $(READBACK_FIGURES)
	@status=0; \
	READBACK_SIDE=compare READBACK_DIR=$(READBACK_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(READBACK_RUN) checks/handoff_readback.tcl > $(READBACK_DIR)/compare.log 2>&1 || status=1; \
	grep -E "^(corner|slow|fast|info|PASS|FAIL)" $(READBACK_DIR)/compare.log; exit $$status

# A copy of the slow model without the setup arc of mac_sop must fail on
# that arc.
HANDOFF_CASE := $(CASES)/handoff_arc_removed
check-handoff-case: $(READBACK_FIGURES)
	@mkdir -p $(HANDOFF_CASE)
	cp $(filter-out %/model_slow.txt,$(READBACK_FIGURES)) $(HANDOFF_CASE)/
	$(PYTHON_EXE) tests/cases/handoff_arc_removed.py $(HANDOFF_DIR)/$(DESIGN)_slow.lib \
	    $(HANDOFF_CASE)/$(DESIGN)_slow.lib mac_sop setup_rising
	$(call readback_step,model,$(HANDOFF_CASE),READBACK_CORNER=slow READBACK_LIB=$(HANDOFF_CASE)/$(DESIGN)_slow.lib,model_slow)
	$(call expect_failure,READBACK_SIDE=compare READBACK_DIR=$(HANDOFF_CASE) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(READBACK_RUN) checks/handoff_readback.tcl,handoff_arc_removed,arc)
