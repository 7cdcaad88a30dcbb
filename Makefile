# ------------------------------------------------------------------------------
# Makefile   Brecon-RXD build from RTL to GDS and sign-off
# ------------------------------------------------------------------------------

# CONFIG names the sign-off configuration: brecon_rxd, the block, or
# brecon_rxd_w4, its four-way derivative. Both build the top module
# brecon_rxd from the same RTL files, each in a build folder of its own.
CONFIG    ?= brecon_rxd
DESIGN    := brecon_rxd
BUILD     ?= build/$(CONFIG)
# Layout runs keep one thread count, so that they repeat exactly; the recorded
# runs used 4.
THREADS   ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF   := signoff/$(CONFIG).toml

# WAYS has one source, the design description that the configuration names,
# whose define RXD_WAYS every build of the configuration takes: the benches,
# synthesis, the proof, the floorplan and the checks. It cannot be given to
# make, since a build that took another value would pass every check.
ifneq ($(filter command line environment0,$(origin WAYS)$(if $(filter environment,$(origin WAYS)),$(MAKELEVEL))),)
$(error WAYS comes from the design description of $(SIGNOFF), not from make)
endif
DESIGN_DESC := $(shell sed -n 's/^design *= *"\([^"]*\)".*/\1/p' $(SIGNOFF) 2>/dev/null)
WAYS        := $(shell python3 -c 'import json, sys; print(int(json.load(open(sys.argv[1]))["defines"]["RXD_WAYS"]))' $(DESIGN_DESC) 2>/dev/null)
ifeq ($(strip $(DESIGN_DESC)),)
$(error no design description named in $(SIGNOFF))
endif
ifeq ($(strip $(WAYS)),)
$(error no define RXD_WAYS in $(DESIGN_DESC))
endif
ifneq ($(filter command line,$(origin RTL_DEFINES) $(origin SIM_DEFINES)),)
$(error RTL_DEFINES and SIM_DEFINES come from the design description of $(SIGNOFF), not from make)
endif
RTL_DEFINES := RXD_WAYS=$(WAYS)

# A derivative's layout settings replace the block's where it names them, in
# a file that the block's stages do not read.
ifeq ($(CONFIG),$(DESIGN))
CONFIG_SETTINGS :=
ABSTRACT_TABLE  := flow/abstract.tsv
else
CONFIG_SETTINGS := flow/$(CONFIG).tcl
ABSTRACT_TABLE  := flow/$(CONFIG).abstract.tsv
endif
$(foreach file,$(SIGNOFF) $(CONFIG_SETTINGS) $(ABSTRACT_TABLE),$(if $(wildcard $(file)),,$(error $(CONFIG) needs $(file))))
FLOW_SETTINGS   := flow/settings.tcl $(CONFIG_SETTINGS)
SYNTH_DIR     := $(BUILD)/synth
PNR_DIR       := $(BUILD)/pnr
STAMPS        := $(BUILD)/stamps

include tools/tools.mk

# Integrator hooks: testbench and reference model targets
-include tb/tb.mk
-include model/model.mk

export FLOW_HOME THREADS WAYS CONFIG_SETTINGS
export BUILD_DIR := $(PNR_DIR)
export FUNC_SDC SHIFT_SDC

.PHONY: all synth floorplan place flow-ci early equivalence check-floorplan lead-drift \
        check-floorplan-cases versions clean FORCE \
        cts route eco finish layout picture check-layout check-layout-cases hold-count hold-terms \
        check-macro-gates check-macro-gates-case equivalence-final gate-timing power-table \
        check-abstract check-abstract-case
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
	$(call stamp,$(RTL_DEFINES) $(shell $(SYNTH_VERSION)),$(RTL_FILES) tools/synth.tcl $(FUNC_SDC))

$(STAMPS)/floorplan: $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,$(shell $(PNR_VERSION)),$(SYNTH_DIR)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) $(ABSTRACT_TABLE) $(FUNC_SDC))

$(STAMPS)/scan: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,,$(PNR_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS))

$(STAMPS)/pdn: $(PNR_DIR)/2_scan.odb FORCE
	$(call stamp,,$(PNR_DIR)/2_scan.odb flow/pdn.tcl $(FLOW_SETTINGS))

$(STAMPS)/global: $(PNR_DIR)/3_pdn.odb FORCE
	$(call stamp,,$(PNR_DIR)/3_pdn.odb flow/place.tcl $(FLOW_SETTINGS) $(FUNC_SDC))

$(STAMPS)/place: $(PNR_DIR)/3_pdn.odb FORCE
	$(call stamp,,$(PNR_DIR)/3_pdn.odb flow/place.tcl $(FLOW_SETTINGS) $(FUNC_SDC))

$(STAMPS)/cts: $(PNR_DIR)/5_place.def FORCE
	$(call stamp,,$(PNR_DIR)/5_place.odb flow/cts.tcl flow/hold.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC))

$(STAMPS)/route: $(PNR_DIR)/6_cts.def FORCE
	$(call stamp,,$(PNR_DIR)/6_cts.odb flow/route.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(PNR_STEPS))

$(STAMPS)/eco: $(PNR_DIR)/7_route.def FORCE
	$(call stamp,,$(PNR_DIR)/7_route.odb flow/eco.tcl flow/eco_guard.tcl flow/eco_skew.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(PNR_SIGNOFF_SETUP))

$(STAMPS)/finish: $(PNR_DIR)/7_eco.def FORCE
	$(call stamp,,$(PNR_DIR)/7_eco.odb flow/finish.tcl flow/picture.tcl $(FLOW_SETTINGS))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(FUNC_SDC) \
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
	@$(PDN_SUMMARY) $(PNR_DIR)/3_pdn.log

$(PNR_DIR)/4_global.def: $(STAMPS)/global
	PLACE_STOP=global $(PNR_RUN) flow/place.tcl > $(PNR_DIR)/4_global.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/4_global.log; exit 1; }
	@grep -cE "^scan: chain" $(PNR_DIR)/4_global.log

place: $(PNR_DIR)/5_place.def

$(PNR_DIR)/5_place.def: $(STAMPS)/place
	$(PNR_RUN) flow/place.tcl > $(PNR_DIR)/5_place.log 2>&1 || { tail -20 $(PNR_DIR)/5_place.log; exit 1; }

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------

# Open tools for the merge and the picture
PYTHON_EXE  ?= python3
GDS_MERGE   := $(PYTHON_EXE)
PICTURE_RUN := QT_QPA_PLATFORM=offscreen openroad -exit

FINAL_DEF := $(PNR_DIR)/final.def
FINAL_GDS := $(PNR_DIR)/final.gds
PICTURE   := $(PNR_DIR)/layout.png

cts: $(PNR_DIR)/6_cts.def
route: $(PNR_DIR)/7_route.def
finish: $(FINAL_GDS)
layout: finish picture

# Hold is repaired after the tree in one session for each corner and mode,
# fast corner first: corner, mode, database in, database out.
define hold_step
	HOLD_CORNER=$(1) HOLD_MODE=$(2) HOLD_SDC=$(if $(filter shift,$(2)),$(SHIFT_SDC),$(FUNC_SDC)) \
	    HOLD_IN=$(PNR_DIR)/$(3).odb HOLD_OUT=$(PNR_DIR)/$(4).odb \
	    $(PNR_RUN) flow/hold.tcl > $(PNR_DIR)/6_hold_$(1)_$(2).log 2>&1 || { tail -20 $(PNR_DIR)/6_hold_$(1)_$(2).log; exit 1; }
	@grep -E "^worst slack min|^hold:|RSZ-00(32|60|64)" $(PNR_DIR)/6_hold_$(1)_$(2).log | sed "s/^/hold $(1) $(2): /"
endef

$(PNR_DIR)/6_cts.def: $(STAMPS)/cts
	$(PNR_RUN) flow/cts.tcl > $(PNR_DIR)/6_cts.log 2>&1 || { tail -20 $(PNR_DIR)/6_cts.log; exit 1; }
	@grep -E "^cts:" $(PNR_DIR)/6_cts.log
	$(call hold_step,fast,func,6_tree,6_hold_1)
	$(call hold_step,fast,shift,6_hold_1,6_hold_2)
	$(call hold_step,slow,func,6_hold_2,6_hold_3)
	$(call hold_step,slow,shift,6_hold_3,6_cts)

$(PNR_DIR)/7_route.def: $(STAMPS)/route
	$(PNR_RUN) flow/route.tcl > $(PNR_DIR)/7_route.log 2>&1 || { tail -20 $(PNR_DIR)/7_route.log; exit 1; }
	@grep -E "^route:" $(PNR_DIR)/7_route.log

# ECO on the routed database, one session for each mode at the fast corner,
# shift first, then shift at the slow corner: the divided trees' scan leg
# brings paths from clk_core into clk_div4 near their hold limit there (the
# clock-pair check's own extraction read -3.4 ps on pd-16p, the sign-off's
# extraction +8.6 ps on pd-16r). Corner, mode, database in, database out.
define eco_step
	ECO_CORNER=$(1) ECO_MODE=$(2) ECO_SDC=$(if $(filter shift,$(2)),$(SHIFT_SDC),$(FUNC_SDC)) \
	    ECO_IN=$(PNR_DIR)/$(3).odb ECO_OUT=$(PNR_DIR)/$(4).odb ECO_GUARD=$(PNR_DIR)/7_eco_guard.txt \
	    $(PNR_SIGNOFF_RUN) flow/eco.tcl > $(PNR_DIR)/$(4).log 2>&1 || { tail -20 $(PNR_DIR)/$(4).log; exit 1; }
	@grep -E "^eco:|^worst slack" $(PNR_DIR)/$(4).log | sed "s/^/eco $(1) $(2): /"
endef

eco: $(PNR_DIR)/7_eco.def

$(PNR_DIR)/7_eco.def: $(STAMPS)/eco
	ECO_IN=$(PNR_DIR)/7_route.odb ECO_GUARD=$(PNR_DIR)/7_eco_guard.txt \
	    $(PNR_SIGNOFF_RUN) flow/eco_guard.tcl > $(PNR_DIR)/7_eco_guard.log 2>&1 || { tail -20 $(PNR_DIR)/7_eco_guard.log; exit 1; }
	@grep -E "^eco guard:" $(PNR_DIR)/7_eco_guard.log
	ECO_IN=$(PNR_DIR)/7_route.odb ECO_OUT=$(PNR_DIR)/7_skew.odb \
	    $(PNR_SIGNOFF_RUN) flow/eco_skew.tcl > $(PNR_DIR)/7_skew.log 2>&1 || { tail -20 $(PNR_DIR)/7_skew.log; exit 1; }
	@grep -E "^eco skew:" $(PNR_DIR)/7_skew.log
	$(call eco_step,fast,shift,7_skew,7_eco_shift)
	$(call eco_step,fast,func,7_eco_shift,7_eco_func)
	$(call eco_step,slow,shift,7_eco_func,7_eco)

$(FINAL_GDS): $(STAMPS)/finish
	$(PNR_RUN) flow/finish.tcl > $(PNR_DIR)/8_finish.log 2>&1 || { tail -20 $(PNR_DIR)/8_finish.log; exit 1; }
	$(GDS_MERGE) flow/merge_gds.py $(FINAL_DEF) $(FINAL_GDS) > $(PNR_DIR)/8_gds.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/8_gds.log; exit 1; }
	@grep -E "^finish:|^merge_gds:" $(PNR_DIR)/8_finish.log $(PNR_DIR)/8_gds.log

picture: $(PICTURE)

$(PICTURE): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The CI subset: synthesis, floorplan and global placement, then the early
# sign-off on constraints and taps, and the floorplan and scan targets.
flow-ci: $(PNR_DIR)/4_global.def
	$(MAKE) early check-floorplan check-abstract EARLY_DEF=$(PNR_DIR)/4_global.def \
	    CHECK_DEF=$(PNR_DIR)/4_global.def CHECK_STAGE=global ABSTRACT_DEF=$(PNR_DIR)/4_global.def

EARLY_DEF ?= $(PNR_DIR)/5_place.def
early: $(EARLY_DEF)
	signoff run $(SIGNOFF) --early $(EARLY_DEF) --out $(BUILD)/early

CHECK_DEF   ?= $(PNR_DIR)/5_place.def
CHECK_STAGE ?= place
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) checks/floorplan_check.tcl

# A case is a bad copy of a database that the case's script writes at test
# time; its check must fail on the named item.
CASES := $(BUILD)/cases
define expect_failure
	@$(1) > $(CASES)/$(2).log 2>&1; \
	if grep -q "^FAIL $(3)" $(CASES)/$(2).log; then \
	    grep "^FAIL $(3)" $(CASES)/$(2).log; echo "$(2): failed as expected"; \
	else \
	    tail -20 $(CASES)/$(2).log; echo "$(2): did not fail on $(3)"; exit 1; \
	fi
endef

# The placed DEF with one lookup macro turned away from its channel must
# fail on orientation.
CASE_PLACED_DEF ?= $(PNR_DIR)/4_global.def
check-floorplan-cases: $(CASE_PLACED_DEF)
	@mkdir -p $(CASES)
	CASE_DEF=$(CASE_PLACED_DEF) CASE_OUT=$(CASES)/macro_flipped.def \
	    $(PNR_RUN) tests/cases/macro_flipped.tcl > $(CASES)/macro_flipped_make.log 2>&1 \
	    || { tail -20 $(CASES)/macro_flipped_make.log; exit 1; }
	$(call expect_failure,CHECK_DEF=$(CASES)/macro_flipped.def CHECK_STAGE=global \
	    $(PNR_RUN) checks/floorplan_check.tcl,macro_flipped,orientation)

# Die, core and every pin against the abstract kept since release 1.3
# (flow/abstract.tsv); a copy with one pin moved by 0.48 um, and one with a
# pin put on M5 in its place, must each fail on that pin alone.
ABSTRACT_DEF      ?= $(FINAL_DEF)
CASE_ABSTRACT_DEF ?= $(PNR_DIR)/4_global.def
check-abstract: $(ABSTRACT_DEF)
	CHECK_DEF=$(ABSTRACT_DEF) $(PNR_RUN) checks/abstract_check.tcl > $(ABSTRACT_DEF:.def=.abstract.log) 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)" $(ABSTRACT_DEF:.def=.abstract.log) || tail -5 $(ABSTRACT_DEF:.def=.abstract.log); exit $$status

check-abstract-case: $(CASE_ABSTRACT_DEF)
	@mkdir -p $(CASES)
	$(PYTHON_EXE) tests/cases/pin_moved.py $(CASE_ABSTRACT_DEF) $(CASES)/pin_moved.def "mac_data[0]" 480
	$(call expect_failure,CHECK_DEF=$(CASES)/pin_moved.def $(PNR_RUN) checks/abstract_check.tcl,pin_moved,abstract  mac_data\[0\]:)
	@test $$(grep -c "^FAIL abstract" $(CASES)/pin_moved.log) -eq 1 \
	    || { echo "pin_moved: failed on more than its pin"; exit 1; }
	$(PYTHON_EXE) tests/cases/pin_moved.py $(CASE_ABSTRACT_DEF) $(CASES)/pin_layer.def "dec_valid" M5
	$(call expect_failure,CHECK_DEF=$(CASES)/pin_layer.def $(PNR_RUN) checks/abstract_check.tcl,pin_layer,abstract  dec_valid:)
	@test $$(grep -c "^FAIL abstract" $(CASES)/pin_layer.log) -eq 1 \
	    || { echo "pin_layer: failed on more than its pin"; exit 1; }

# A derivative's outline and pins are derived from its netlist and the
# block's abstract (flow/abstract_derive.tcl), and its kept table is then
# written from its floorplan with the supply pins (flow/abstract_table.tcl).
# Both are run by hand when the derivative's outline is chosen, and the
# table is committed.
.PHONY: abstract-derive abstract-table
abstract-derive: $(SYNTH_DIR)/synth.v
	SYNTH_NETLIST=$(SYNTH_DIR)/synth.v ABSTRACT_BLOCK=flow/abstract.tsv ABSTRACT_TABLE=$(BUILD)/abstract_seed.tsv \
	    $(PNR_RUN) flow/abstract_derive.tcl > $(BUILD)/abstract_derive.log 2>&1 || { tail -20 $(BUILD)/abstract_derive.log; exit 1; }
	@grep "^abstract_derive:" $(BUILD)/abstract_derive.log

ABSTRACT_SOURCE ?= $(PNR_DIR)/4_global.def
ABSTRACT_KEPT   ?= of the four-way derivative
ABSTRACT_ORIGIN ?= the globally placed DEF of its first layout
abstract-table: $(ABSTRACT_SOURCE)
	ABSTRACT_DEF=$(ABSTRACT_SOURCE) ABSTRACT_TABLE=$(BUILD)/abstract_table.tsv ABSTRACT_TABLE_NAME=$(ABSTRACT_TABLE) \
	    ABSTRACT_KEPT="$(ABSTRACT_KEPT)" ABSTRACT_ORIGIN="$(ABSTRACT_ORIGIN)" \
	    $(PNR_RUN) flow/abstract_table.tcl > $(BUILD)/abstract_table.log 2>&1 || { tail -20 $(BUILD)/abstract_table.log; exit 1; }
	@grep "^abstract_table:" $(BUILD)/abstract_table.log

# The proof runs in the resolved build folder, since build/ is a link.
EQ_DIR     = $(shell realpath -m $(BUILD))/equivalence
EQ_NETLIST ?= $(PNR_DIR)/4_global.v
equivalence: $(PNR_DIR)/4_global.def
	@mkdir -p $(EQ_DIR)/in
	$(EQ_REFERENCE) $(foreach lib,$(EQ_LIBS),--lib $(lib)) -o $(EQ_DIR)/in/reference.v $(RTL_FILES)
	$(EQ_JOB) $(EQ_DIR) $(EQ_NETLIST) $(SYNTH_DIR)/stages $(EQ_LIBS)
	cd $(EQ_DIR) && $(EQ_RUN) job.yaml

# The final netlist without physical cells against the RTL, in the job form
# for the layout's clock gate copies. It runs on its own and is not part of
# make signoff.
EQ_FINAL_DIR = $(shell realpath -m $(BUILD))/equivalence_final
equivalence-final: $(BUILD)/handoff/$(DESIGN).v
	@mkdir -p $(EQ_FINAL_DIR)/in
	$(EQ_REFERENCE) $(foreach lib,$(EQ_LIBS),--lib $(lib)) -o $(EQ_FINAL_DIR)/in/reference.v $(RTL_FILES) \
	    > $(EQ_FINAL_DIR)/reference.log 2>&1 || { tail -5 $(EQ_FINAL_DIR)/reference.log; exit 1; }
	EQ_JOB_FORM=final $(EQ_JOB) $(EQ_FINAL_DIR) $(BUILD)/handoff/$(DESIGN).v $(SYNTH_DIR)/stages $(EQ_LIBS)
	cd $(EQ_FINAL_DIR) && $(EQ_RUN) job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

# Clock tree, threshold share and clock-pair slack on the clock tree or
# routed database; the report of clock pairs goes beside it.
CHECK_DB      ?= $(PNR_DIR)/final.odb
CLOCK_PAIRS   := $(dir $(CHECK_DB))clock_pairs.rpt
check-layout:
	@status=0; \
	CHECK_DB=$(CHECK_DB) $(PNR_SIGNOFF_RUN) checks/clock_tree.tcl > $(CLOCK_PAIRS:pairs.rpt=tree.log) 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|info)" $(CLOCK_PAIRS:pairs.rpt=tree.log); \
	CHECK_DB=$(CHECK_DB) $(PNR_SIGNOFF_RUN) checks/vt_share.tcl > $(CLOCK_PAIRS:clock_pairs.rpt=vt_share.log) 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)" $(CLOCK_PAIRS:clock_pairs.rpt=vt_share.log); \
	for mode in func shift; do for corner in slow fast; do \
	    session=$(CLOCK_PAIRS).$$mode.$$corner; rm -f $$session; \
	    spef=$(SIGNOFF_OUT)/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef; \
	    cmp -s $(SIGNOFF_OUT)/layout/final.def $(CHECK_DB:.odb=.def) && test -f $$spef || spef=; \
	    CHECK_DB=$(CHECK_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_REPORT=$$session \
	        $(PNR_SIGNOFF_RUN) checks/clock_pairs.tcl > $$session.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL)" $$session.log || tail -5 $$session.log; \
	done; done; \
	cat $(foreach mode,func shift,$(foreach corner,slow fast,$(CLOCK_PAIRS).$(mode).$(corner))) > $(CLOCK_PAIRS); \
	$(PYTHON_EXE) checks/clock_pair_table.py $(CLOCK_PAIRS) $(CLOCK_PAIRS:.rpt=.rst) || status=1; exit $$status

# Each SRAM clock pin's lead on the tree step's estimate and on the final
# clock check, with the drift by kind of macro (after check-layout).
lead-drift:
	$(PYTHON_EXE) checks/lead_drift.py $(PNR_DIR)/6_cts.log $(CLOCK_PAIRS:pairs.rpt=tree.log) > $(dir $(CHECK_DB))lead_drift.rst
	@cat $(dir $(CHECK_DB))lead_drift.rst

# Clock-gating setup and hold of each SRAM gate's enable, the read data of
# each macro into its first registers and the meter read-modify-write, in
# both modes at both corners, on the sign-off's parasitics where they are of
# this layout. The report goes beside the database.
GATE_TIMING := $(dir $(CHECK_DB))gate_timing.rpt
gate-timing:
	@status=0; rm -f $(GATE_TIMING); \
	for mode in func shift; do for corner in slow fast; do \
	    session=$(GATE_TIMING).$$mode.$$corner; rm -f $$session; \
	    spef=$(SIGNOFF_OUT)/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef; \
	    cmp -s $(SIGNOFF_OUT)/layout/final.def $(CHECK_DB:.odb=.def) && test -f $$spef || spef=; \
	    CHECK_DB=$(CHECK_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_REPORT=$$session \
	        $(PNR_SIGNOFF_RUN) checks/gate_timing.tcl > $$session.log 2>&1 || status=1; \
	    grep -E "^gate_timing:" $$session.log || tail -5 $$session.log; \
	    cat $$session >> $(GATE_TIMING) 2>/dev/null || status=1; \
	done; done; exit $$status

# Power of the sign-off's workload run by macro and clock pin, by unit and
# by clock gate, from its instance report and activity (reStructuredText).
POWER_TABLE_DIR ?= $(SIGNOFF_OUT)
power-table:
	$(PYTHON_EXE) checks/power_table.py $(POWER_TABLE_DIR)/power/instances.tsv $(PNR_DIR)/final.v \
	    --activity $(POWER_TABLE_DIR)/activity/activity.tcl \
	    $(foreach lib,$(sort $(wildcard $(POWER_TABLE_DIR)/power/macro*.lib)),--liberty $(lib)) \
	    --macro-mw fakeregfile_64x64=3.0 --macro-mw fakeregfile_128x64=1.5 \
	    --macro-mw fakeram_256x128=1.5 --macro-mw fakeram_256x64=1.5 > $(POWER_TABLE_DIR)/power_table.rst
	@head -3 $(POWER_TABLE_DIR)/power_table.rst

# Every SRAM clock pin on a clock gate of its own, enabled by the enable that
# the macro samples at that edge, with scan_en on its test enable.
check-macro-gates:
	CHECK_DB=$(CHECK_DB) $(PNR_RUN) checks/macro_gates.tcl > $(CHECK_DB:.odb=.macro_gates.log) 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)" $(CHECK_DB:.odb=.macro_gates.log) || tail -5 $(CHECK_DB:.odb=.macro_gates.log); exit $$status

# A copy with one undo-record read pin moved onto its gate's clock must fail
# on that pin alone.
CASE_GATE_DB ?= $(CHECK_DB)
check-macro-gates-case:
	@mkdir -p $(CASES)
	CASE_DB=$(CASE_GATE_DB) CASE_OUT=$(CASES)/macro_gate_bypassed.odb CASE_MACRO=u_tables.u_undo_1.u_macro CASE_PIN=rclk \
	    $(PNR_RUN) tests/cases/macro_gate_bypassed.tcl > $(CASES)/macro_gate_bypassed_make.log 2>&1 \
	    || { tail -20 $(CASES)/macro_gate_bypassed_make.log; exit 1; }
	$(call expect_failure,CHECK_DB=$(CASES)/macro_gate_bypassed.odb $(PNR_RUN) checks/macro_gates.tcl,macro_gate_bypassed,macro_gates  u_tables.u_undo_1.u_macro/rclk: not driven by a clock gate)
	@test $$(grep -c "^FAIL macro_gates  u_" $(CASES)/macro_gate_bypassed.log) -eq 1 \
	    || { echo "macro_gate_bypassed: failed on more than its pin"; exit 1; }

# Hold buffers of the final layout by the step that added them and by the
# clock pair of their paths, at the fast corner in each mode.
hold-count:
	@for mode in func shift; do \
	    COUNT_MODE=$$mode COUNT_CORNER=fast COUNT_DB=$(CHECK_DB) COUNT_SPEF=$(PNR_DIR)/7_eco.spef \
	        $(PNR_SIGNOFF_RUN) flow/hold_count.tcl > $(PNR_DIR)/hold_count_$$mode.log 2>&1 \
	        || { tail -20 $(PNR_DIR)/hold_count_$$mode.log; exit 1; }; \
	    sed -n '/^hold buffers/,$$p' $(PNR_DIR)/hold_count_$$mode.log; \
	done

# Terms of the hold checks that the hold buffers serve, by the step that
# added them, the clock pair and the end pin, at the fast corner in each
# mode, with a sample of each large group and the spread between the
# placement estimate and extraction (flow/hold_terms.tcl).
hold-terms:
	@for mode in func shift; do \
	    TERMS_MODE=$$mode TERMS_CORNER=fast TERMS_DB=$(CHECK_DB) TERMS_SPEF=$(PNR_DIR)/7_eco.spef \
	        $(PNR_SIGNOFF_RUN) flow/hold_terms.tcl > $(PNR_DIR)/hold_terms_$$mode.log 2>&1 \
	        || { tail -20 $(PNR_DIR)/hold_terms_$$mode.log; exit 1; }; \
	    sed -n '/^ends served/,$$p' $(PNR_DIR)/hold_terms_$$mode.log; \
	done

# A tap held back by eight buffers must fail on skew, an SRAM pin held back
# by four on its lead, and an all-SLVT copy on the threshold share.
CASE_CTS_DB ?= $(PNR_DIR)/6_cts.odb
check-layout-cases:
	@mkdir -p $(CASES)
	CASE_DB=$(CASE_CTS_DB) CASE_OUT=$(CASES)/tap_delayed.odb \
	    $(PNR_RUN) tests/cases/tap_delayed.tcl > $(CASES)/tap_delayed_make.log 2>&1 \
	    || { tail -20 $(CASES)/tap_delayed_make.log; exit 1; }
	$(call expect_failure,CHECK_DB=$(CASES)/tap_delayed.odb $(PNR_SIGNOFF_RUN) checks/clock_tree.tcl,tap_delayed,skew)
	$(call expect_failure,CHECK_DB=$(CASES)/tap_delayed.odb CHECK_MODE=func CHECK_CORNER=fast CHECK_REPORT=$(CASES)/tap_delayed_pairs.rpt \
	    $(PNR_SIGNOFF_RUN) checks/clock_pairs.tcl,tap_delayed_pairs,clock_pairs)
	$(call expect_failure,$(PYTHON_EXE) checks/clock_pair_table.py $(CASES)/tap_delayed_pairs.rpt $(CASES)/shift_missing.rst,shift_missing,clock_pairs shift slow: no report)
	CASE_DB=$(CASE_CTS_DB) CASE_OUT=$(CASES)/sram_pin_delayed.odb CASE_MACRO=u_datapath.g_buffer\[3\].u_lane.u_macro CASE_PIN=wclk \
	    $(PNR_RUN) tests/cases/sram_pin_delayed.tcl > $(CASES)/sram_pin_delayed_make.log 2>&1 \
	    || { tail -20 $(CASES)/sram_pin_delayed_make.log; exit 1; }
	$(call expect_failure,CHECK_DB=$(CASES)/sram_pin_delayed.odb $(PNR_SIGNOFF_RUN) checks/clock_tree.tcl,sram_pin_delayed,sram lead *u_datapath.g_buffer.*3.*u_lane.u_macro/wclk)
	CASE_DB=$(CASE_CTS_DB) CASE_OUT=$(CASES)/slvt_heavy.odb \
	    $(PNR_RUN) tests/cases/slvt_heavy.tcl > $(CASES)/slvt_heavy_make.log 2>&1 \
	    || { tail -20 $(CASES)/slvt_heavy_make.log; exit 1; }
	$(call expect_failure,CHECK_DB=$(CASES)/slvt_heavy.odb $(PNR_RUN) checks/vt_share.tcl,slvt_heavy,vt_share)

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

# ------------------------------------------------------------------------------
# Own checks and sign-off
# ------------------------------------------------------------------------------

include checks/checks.mk
include signoff/signoff.mk
include signoff/guards.mk
include flow/handoff.mk
