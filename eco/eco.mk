# ------------------------------------------------------------------------------
# eco.mk   Release 1.2: the Geneve O and C bits, as an ECO on release 1.1
# ------------------------------------------------------------------------------
# The released RTL, model and testbench stay as they are. Each change of
# release 1.2 is a patch in this folder, applied to a copy of the sources in
# the build folder; the ECO's stages work on that copy and on the rebuilt
# release 1.1 layout.

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# The bench runs that release 1.2 adds to the twelve released ones
ECO_RUNS    := geneve_oc
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-test eco-test-frozen

# The copy is made again, from clean sources, whenever the content of a
# patch or a source changes, so that a patch is never applied twice.
ECO_SOURCES := $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh tb/*/*.v)) design.json eco/design_json.py

$(STAMPS)/eco_src: FORCE
	$(call stamp,$(ECO_RUNS),$(ECO_SOURCES))

$(ECO_DIR)/src.stamp: $(STAMPS)/eco_src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch --quiet --forward --batch -p0 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep .; then echo "eco: a patch left a reject"; exit 1; fi
	$(PYTHON_EXE) eco/design_json.py design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	@touch $@

eco-src: $(ECO_DIR)/src.stamp

# Every bench run, the released twelve and those of release 1.2, in both
# simulators on the patched RTL, model and testbench.
ECO_TB_ARGS = TB_RTL="$(ECO_RTL)" TB_FILES="$(ECO_SRC)/model/rxd_model_pkg.sv $(ECO_SRC)/tb/rxd_tb_pkg.sv $(ECO_SRC)/tb/brecon_rxd_tb.sv" \
              TB_INC=$(ECO_SRC)/tb TB_RUNS="$(TB_RUNS) $(ECO_RUNS)"
eco-test: eco-src
	$(MAKE) test $(ECO_TB_ARGS) TB_BUILD=$(ECO_DIR)/tb

# The geneve_oc run on the released RTL, with the patched model and
# testbench, must fail on the class of an O or C frame: the released parser
# looks such frames up. A build error or any other failure does not count.
ECO_FROZEN_LOG = $(ECO_DIR)/tb_frozen/verilator/geneve_oc.log
eco-test-frozen: eco-src
	@rm -f $(ECO_FROZEN_LOG)
	@$(MAKE) tb-verilator $(ECO_TB_ARGS) TB_RTL="$(RTL_FILES)" TB_RUNS=geneve_oc TB_BUILD=$(ECO_DIR)/tb_frozen \
	    > $(ECO_DIR)/tb_frozen.log 2>&1; \
	if test -f $(ECO_FROZEN_LOG) && grep -q "CHECK FAILED: .*Geneve byte 1 .*expected class 9" $(ECO_FROZEN_LOG) \
	        && ! $(call TB_VERDICT,$(ECO_FROZEN_LOG)); then \
	    grep -m2 "CHECK FAILED" $(ECO_FROZEN_LOG); echo "eco-test-frozen: failed as expected"; \
	else \
	    tail -5 $(ECO_DIR)/tb_frozen.log; echo "eco-test-frozen: no class failure of an O or C frame"; exit 1; \
	fi

# Faulty versions of the RTL patch (tests/faults) must fail the geneve_oc
# run: one tests the whole flag byte, one puts the O and C check ahead of the
# outer fragment check.
ECO_FAULTS := $(sort $(wildcard tests/faults/oc_*.patch))
.PHONY: eco-test-faulty
eco-test-faulty: eco-src
	@status=0; for fault in $(ECO_FAULTS); do \
	    name=$$(basename $$fault .patch); copy=$(ECO_DIR)/faulty/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $$copy/ && \
	    patch --quiet --batch -p0 -d $$copy < $$fault || { echo "$$name: the patch does not apply"; status=1; continue; }; \
	    $(MAKE) tb-verilator $(ECO_TB_ARGS) TB_RTL="$(addprefix $$copy/,$(RTL_FILES))" TB_RUNS=geneve_oc \
	        TB_BUILD=$$copy/tb > $$copy/tb.log 2>&1; \
	    log=$$copy/tb/verilator/geneve_oc.log; \
	    if test -f $$log && grep -q "CHECK FAILED" $$log && ! $(call TB_VERDICT,$$log); then \
	        grep -m1 "CHECK FAILED" $$log; echo "$$name: failed as expected"; \
	    else \
	        tail -3 $$copy/tb.log; echo "$$name: the faulty patch passed geneve_oc"; status=1; \
	    fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The same script and constraints as the release, on the patched copy. Its
# netlist is the reference from which the ECO takes the logic that differs,
# and the sign-off's equivalence reference of the ECO configuration.
ECO_SYNTH := $(ECO_DIR)/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v

$(STAMPS)/eco_synth: $(ECO_DIR)/src.stamp FORCE
	$(call stamp,WAYS=$(WAYS) $(shell $(SYNTH_VERSION)),$(ECO_RTL) tools/synth.tcl $(FUNC_SDC))

$(ECO_SYNTH)/synth.v: SYNTH_DIR = $(ECO_SYNTH)
$(ECO_SYNTH)/synth.v: $(STAMPS)/eco_synth
	@mkdir -p $(ECO_SYNTH)
	SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_SYNTH)/synth.log

# ------------------------------------------------------------------------------
# Base
# ------------------------------------------------------------------------------

# The ECO starts from the rebuilt release 1.1 layout only when its final DEF
# and netlist equal the release's (Brecon-RXD integration notes, section 11).
BASE_FILES := $(PNR_DIR)/final.def $(PNR_DIR)/final.v

.PHONY: check-base check-base-case
check-base: $(ECO_DIR)/base.ok

$(ECO_DIR)/base.ok: $(FINAL_GDS) doc/integration.rst checks/base_checksum.py
	@mkdir -p $(ECO_DIR)
	$(PYTHON_EXE) checks/base_checksum.py doc/integration.rst $(BASE_FILES)
	@touch $@

# A copy of the final netlist with one cell's master changed must fail.
check-base-case: $(FINAL_GDS)
	@mkdir -p $(CASES)/base
	sed '0,/BUFx2_ASAP7_75t_R/s//BUFx3_ASAP7_75t_R/' $(PNR_DIR)/final.v > $(CASES)/base/final.v
	$(call expect_failure,$(PYTHON_EXE) checks/base_checksum.py doc/integration.rst $(PNR_DIR)/final.def $(CASES)/base/final.v,base_changed,base_checksum: final.v)

# ------------------------------------------------------------------------------
# Difference
# ------------------------------------------------------------------------------

# The registers whose next state changes, and the gates that the patched
# cones need beyond the nets of the routed netlist (eco_diff.py).
ECO_DIFF := $(ECO_DIR)/diff
ECO_LIBS := $(foreach lib,$(EQ_LIBS),--lib $(lib))

$(STAMPS)/eco_diff: $(ECO_SYNTH)/synth.v $(ECO_DIR)/base.ok FORCE
	$(call stamp,,$(SYNTH_DIR)/synth.v $(ECO_SYNTH)/synth.v $(PNR_DIR)/final.def eco/eco_diff.py)

$(ECO_DIFF)/edits.tcl: $(STAMPS)/eco_diff
	@mkdir -p $(ECO_DIFF)
	$(PYTHON_EXE) eco/eco_diff.py $(ECO_LIBS) --old $(SYNTH_DIR)/synth.v --new $(ECO_SYNTH)/synth.v \
	    --routed $(PNR_DIR)/final.def --work $(ECO_DIFF) --edits $@.new --report $(ECO_DIFF)/report.txt \
	    > $(ECO_DIFF)/diff.log 2>&1 || { tail -20 $(ECO_DIFF)/diff.log; exit 1; }
	@mv $@.new $@
	@grep -E "change their next state|matched|cells added|new input" $(ECO_DIFF)/diff.log

# ------------------------------------------------------------------------------
# Placement, routing and finish
# ------------------------------------------------------------------------------

# Placement and the scratch routing session read and write DEF; the routed
# nets are spliced into the placed DEF, which keeps every other net's wiring.
$(STAMPS)/eco_place: $(ECO_DIFF)/edits.tcl FORCE
	$(call stamp,,$(ECO_DIFF)/edits.tcl $(PNR_DIR)/final.def eco/eco_place.tcl $(FLOW_SETTINGS))

$(ECO_DIR)/placed.def: $(STAMPS)/eco_place
	ECO_BASE_DEF=$(PNR_DIR)/final.def ECO_EDITS=$(ECO_DIFF)/edits.tcl ECO_LISTS=$(ECO_DIR)/lists.txt \
	    ECO_PLACED_DEF=$@ $(PNR_RUN) eco/eco_place.tcl > $(ECO_DIR)/place.log 2>&1 || { tail -20 $(ECO_DIR)/place.log; exit 1; }
	@grep -E "^eco_place: [0-9]" $(ECO_DIR)/place.log

$(STAMPS)/eco_route: $(ECO_DIR)/placed.def FORCE
	$(call stamp,,$(ECO_DIR)/placed.def $(ECO_DIR)/lists.txt eco/eco_route.tcl eco/def_splice.py $(FLOW_SETTINGS))

$(ECO_DIR)/spliced.def: $(STAMPS)/eco_route
	ECO_PLACED_DEF=$(ECO_DIR)/placed.def ECO_LISTS=$(ECO_DIR)/lists.txt ECO_ROUTE_DRC=$(ECO_DIR)/route_drc.rpt \
	    ECO_ROUTED_DEF=$(ECO_DIR)/routed.def ECO_ROUTE_LISTS=$(ECO_DIR)/route_lists.txt \
	    $(PNR_RUN) eco/eco_route.tcl > $(ECO_DIR)/route.log 2>&1 || { tail -20 $(ECO_DIR)/route.log; exit 1; }
	@grep -E "^eco_route:" $(ECO_DIR)/route.log
	$(PYTHON_EXE) eco/def_splice.py $(ECO_DIR)/placed.def $(ECO_DIR)/routed.def $(ECO_DIR)/route_lists.txt $@

ECO_FINAL_DEF := $(ECO_DIR)/final.def
ECO_FINAL_GDS := $(ECO_DIR)/final.gds

$(STAMPS)/eco_finish: $(ECO_DIR)/spliced.def FORCE
	$(call stamp,,$(ECO_DIR)/spliced.def eco/eco_finish.tcl flow/merge_gds.py $(FLOW_SETTINGS))

$(ECO_FINAL_GDS): $(STAMPS)/eco_finish
	ECO_SPLICED_DEF=$(ECO_DIR)/spliced.def ECO_OUT_DIR=$(ECO_DIR) \
	    $(PNR_RUN) eco/eco_finish.tcl > $(ECO_DIR)/finish.log 2>&1 || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	@grep -E "^eco_finish:" $(ECO_DIR)/finish.log
	$(GDS_MERGE) flow/merge_gds.py $(ECO_FINAL_DEF) $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# Pictures: the ECO's cells and routed nets, and the whole layout as the
# release's picture shows it
ECO_PICTURES := $(ECO_DIR)/eco_cells.png $(ECO_DIR)/layout.png

$(ECO_DIR)/eco_cells.png: $(ECO_FINAL_GDS) eco/eco_picture.tcl
	cat $(ECO_DIR)/lists.txt $(ECO_DIR)/route_lists.txt > $(ECO_DIR)/picture_lists.txt
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_LISTS=$(ECO_DIR)/picture_lists.txt PICTURE_PNG=$@ \
	    $(PICTURE_RUN) eco/eco_picture.tcl > $(ECO_DIR)/eco_picture.log 2>&1 || { tail -20 $(ECO_DIR)/eco_picture.log; exit 1; }

$(ECO_DIR)/layout.png: $(ECO_FINAL_GDS) flow/picture.tcl
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/picture.log; exit 1; }

.PHONY: eco-layout
eco-layout: $(ECO_FINAL_GDS) $(ECO_PICTURES)

# ------------------------------------------------------------------------------
# Checks of the ECO layout
# ------------------------------------------------------------------------------

# The release's own checks, run on the ECO's database, netlist and patched
# RTL, each in a folder of the ECO's own.
ECO_SIGNOFF     ?= signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT ?= $(ECO_DIR)/signoff
ECO_CHECK_VARS = CHECK_DB=$(ECO_DIR)/final.odb SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
    SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_DIR=$(ECO_DIR)/scan \
    XPROP_DIR=$(ECO_DIR)/xprop XPROP_FILES="$(ECO_RTL) $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.v) checks/xprop_tb.sv" \
    HANDOFF_DB=$(ECO_DIR)/final.odb HANDOFF_DEF=$(ECO_FINAL_DEF) HANDOFF_GDS=$(ECO_FINAL_GDS) \
    HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff_work READBACK_DIR=$(ECO_DIR)/handoff_readback

.PHONY: eco-checks eco-handoff eco-equivalence eco-equivalence-frozen check-clock-wiring check-clock-wiring-case

eco-checks: $(ECO_FINAL_GDS)
	$(MAKE) -k check-layout check-scan check-xprop cell-classes check-handoff check-clock-wiring $(ECO_CHECK_VARS)

eco-handoff: $(ECO_FINAL_GDS)
	$(MAKE) handoff $(ECO_CHECK_VARS)

# Release 1.2 keeps the clock wiring of release 1.1. The rerouted nets are
# listed for the reroute limit.
check-clock-wiring: $(PNR_DIR)/final.def $(ECO_FINAL_DEF)
	$(PYTHON_EXE) checks/clock_wiring.py --list $(ECO_DIR)/nets_rerouted.txt $(PNR_DIR)/final.def $(ECO_FINAL_DEF)

# A copy of the release 1.1 layout with one clock wire end moved by 36 units
# must fail on that net alone. The net is taken from the case log, so its
# name must hold no regular expression characters.
CLOCK_CASE_NET = $$(sed -n 's/^clock_wire_moved: net \([^ ]*\) .*/\1/p' $(CASES)/clock_wire_moved_make.log)
check-clock-wiring-case: $(PNR_DIR)/final.def
	@mkdir -p $(CASES)
	$(PYTHON_EXE) tests/cases/clock_wire_moved.py $(PNR_DIR)/final.def $(CASES)/clock_wire_moved.def \
	    > $(CASES)/clock_wire_moved_make.log 2>&1 || { cat $(CASES)/clock_wire_moved_make.log; exit 1; }
	@cat $(CASES)/clock_wire_moved_make.log
	$(call expect_failure,$(PYTHON_EXE) checks/clock_wiring.py $(PNR_DIR)/final.def $(CASES)/clock_wire_moved.def,clock_wire_moved,clock_wiring: $(CLOCK_CASE_NET):)
	@test $$(grep -c "^FAIL" $(CASES)/clock_wire_moved.log) -eq 1 \
	    || { echo "clock_wire_moved: failed on more than its net"; exit 1; }

# The equivalence tool proves the ECO's synthesized netlist equal to the
# patched RTL, and the same netlist must fail against the released RTL. The
# proof of the ECO's final netlist against the patched RTL ends undecided,
# since the tool pairs no register behind the tree builder's clock gate
# copies (record rel-1.2, and signoff/pending); the sign-off's equiv check
# proves that netlist equal to the synthesized one. Each proof runs in the
# resolved build folder, since build/ is a link.
ECO_EQ_DIR = $(shell realpath -m $(ECO_DIR))/equivalence
define eco_proof
	@mkdir -p $(ECO_EQ_DIR)/$(1)/in
	$(EQ_REFERENCE) $(foreach lib,$(EQ_LIBS),--lib $(lib)) -o $(ECO_EQ_DIR)/$(1)/in/reference.v $(2) \
	    > $(ECO_EQ_DIR)/$(1)/reference.log 2>&1 || { tail -5 $(ECO_EQ_DIR)/$(1)/reference.log; exit 1; }
	$(EQ_JOB) $(ECO_EQ_DIR)/$(1) $(3) $(4) $(EQ_LIBS)
endef

.PHONY: eco-equivalence-final
eco-equivalence: $(ECO_SYNTH)/synth.v
	$(call eco_proof,patched,$(ECO_RTL),$(ECO_SYNTH)/synth.v,$(ECO_SYNTH)/stages)
	cd $(ECO_EQ_DIR)/patched && $(EQ_RUN) job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

eco-equivalence-final: $(ECO_FINAL_GDS)
	$(call eco_proof,final,$(ECO_RTL),$(ECO_DIR)/final_logic.v,$(ECO_SYNTH)/stages)
	cd $(ECO_EQ_DIR)/final && $(EQ_RUN) job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

eco-equivalence-frozen: $(ECO_SYNTH)/synth.v
	$(call eco_proof,frozen,$(RTL_FILES),$(ECO_SYNTH)/synth.v,$(SYNTH_DIR)/stages)
	@cd $(ECO_EQ_DIR)/frozen && $(EQ_RUN) job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	if [ $$status -eq 1 ]; then echo "eco-equivalence-frozen: not equivalent, as expected"; \
	else echo "eco-equivalence-frozen: exit $$status, where a difference was expected"; exit 1; fi

# Slack of the changed paths before and after the ECO, each layout on its own
# sign-off's parasitics (eco_paths.tcl). The registers are those that the
# difference found.
ECO_PATHS_REGISTERS = $$(sed -n 's/^  changed register //p' $(ECO_DIFF)/report.txt)
.PHONY: eco-paths
eco-paths: $(ECO_FINAL_GDS)
	@status=0; for side in base eco; do for corner in slow fast; do \
	    if [ $$side = base ]; then db=$(PNR_DIR)/final.odb; out=$(SIGNOFF_OUT); else db=$(ECO_DIR)/final.odb; out=$(ECO_SIGNOFF_OUT); fi; \
	    spef=$$out/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef; \
	    if ! test -f $$spef || ! cmp -s $$out/layout/final.def $${db%.odb}.def; then \
	        echo "eco-paths: no sign-off parasitics of $${db%.odb}.def in $$out"; status=1; continue; fi; \
	    log=$(ECO_DIR)/paths_$${side}_$$corner.log; \
	    PATHS_CORNER=$$corner PATHS_DB=$$db PATHS_SPEF=$$spef PATHS_REGISTERS="$(ECO_PATHS_REGISTERS)" \
	        $(PNR_SIGNOFF_RUN) eco/eco_paths.tcl > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	    sed -n "s/^eco_paths: /$$side /p" $$log; \
	done; done; exit $$status

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------

# The base check and the ECO's stages, with the proofs and the cases that
# need no sign-off run; then the sign-off command on the ECO configuration and
# the own checks that read its parasitics.
.PHONY: eco-prepare eco-signoff
eco-prepare:
	$(MAKE) check-base eco-layout || exit 1; \
	$(MAKE) -k eco-equivalence eco-equivalence-frozen eco-equivalence-final eco-test-frozen eco-test-faulty \
	    check-base-case check-clock-wiring-case

eco-signoff: eco-layout
	status=0; \
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) eco-paths || status=1; \
	exit $$status
