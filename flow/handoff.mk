# ------------------------------------------------------------------------------
# handoff.mk   Hand-off views of the block
# ------------------------------------------------------------------------------

HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_DB   ?= $(PNR_DIR)/final.odb
HANDOFF_GDS  ?= $(PNR_DIR)/final.gds
HANDOFF_SDC  := $(HANDOFF_WORK)/func_model.sdc

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _lvs.v _func.sdc _shift.sdc \
                   _slow.lib _fast.lib _slow.spef _fast.spef)

.PHONY: handoff

handoff: $(HANDOFF_DIR)/manifest.txt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Step, then the SDC that the step reads.
define handoff_step
	@mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); \
	HANDOFF_STEP=$(1) HANDOFF_SDC=$(2) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }; \
	grep -E "^handoff:" $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) in $$(( $$(date +%s) - start )) s"
endef

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_lvs.v &: \
        $(HANDOFF_DB) flow/handoff.tcl $(FLOW_SETTINGS)
	$(call handoff_step,views,)

$(HANDOFF_DIR)/$(DESIGN)_func.sdc: $(HANDOFF_DB) $(FUNC_SDC) flow/handoff.tcl $(FLOW_SETTINGS)
	$(call handoff_step,func,$(FUNC_SDC))

$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(HANDOFF_DB) $(SHIFT_SDC) flow/handoff.tcl $(FLOW_SETTINGS)
	$(call handoff_step,shift,$(SHIFT_SDC))

# The timing model is written from the func constraints without their
# driving cells, which would otherwise be counted into every arc.
$(HANDOFF_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@if ! grep -q '^set_driving_cell' $< || grep -q 'set_driving_cell' $@; then \
	    echo "handoff: driving cells of $< not found on lines of their own"; rm -f $@; exit 1; \
	fi

$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DB) $(HANDOFF_SDC) flow/handoff.tcl $(FLOW_SETTINGS)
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
