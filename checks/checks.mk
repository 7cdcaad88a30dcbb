# ------------------------------------------------------------------------------
# checks.mk   Scan shift check and placed cells by class
# ------------------------------------------------------------------------------

SCAN_DIR        := $(BUILD)/scan
SCAN_CELLS      := $(SCAN_DIR)/cells
SCAN_NETLIST    ?= $(PNR_DIR)/final.v
SCAN_PLACE_LOG  ?= $(PNR_DIR)/5_place.log
SCAN_KIT        := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TB         := checks/scan_tb.sv
SCAN_MARGIN     ?= 256
SCAN_SEED       ?= 1
SCAN_THREADS    ?= 2
SCAN_TIMEOUT    ?= 600
SCAN_CASE_CHAIN ?= 3
SCAN_CASE_MACRO ?= u_tables.g_flow[0].u_ram.u_macro

.PHONY: check-scan check-scan-case check-scan-macros check-scan-macros-case

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit has RVT models only, so the LVT and SLVT cells get renamed copies.
# The primitives are kept once in a file of their own, because every model
# file repeats them. Fill, decap and tap cells get empty modules.
#
# Every flop output gets 50 ps. The netlist runs without timing, so clock
# buffers and gates have no delay, and a flop deeper in the tree could
# otherwise capture its neighbour's new value on the same edge.
$(SCAN_CELLS)/models.stamp: checks/checks.mk
	@rm -rf $(SCAN_CELLS) && mkdir -p $(SCAN_CELLS)
	@test -d $(SCAN_KIT) || { echo "FAIL scan: no cell models in $(SCAN_KIT)"; exit 1; }
	sed -n '/^primitive/,/^endprimitive/p' $(SCAN_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $(SCAN_CELLS)/primitives.v
	for vt in R L SL; do \
	    for file in $(SCAN_KIT)/asap7sc7p5t_*_RVT_*.v; do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' \
	            -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' $$file \
	            > $(SCAN_CELLS)/$$(basename $$file | sed "s/RVT/$${vt}VT/"); \
	    done; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/" $(SCAN_KIT)/empty.v > $(SCAN_CELLS)/physical_$${vt}VT.v; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

# Each flow-cache way has a flow-line and a counter macro, and 14 macros serve
# the rest (tenants, meters, undo records and the buffer lanes). A netlist
# synthesized without the configuration's define has another count, while
# its scan chains still shift. Netlist, then the count expected.
define scan_macros
	$(if $(strip $(WAYS)),,$(error no WAYS for the SRAM macro count))
	@test -f $(1) || { echo "FAIL scan: no netlist $(1)"; exit 1; }; \
	pattern='^\s*fake(ram|regfile)_\w+\s+\S+\s*\('; \
	found=$$(grep -cE "$$pattern" $(1)); \
	cells=$$(grep -E "$$pattern" $(1) | awk '{print $$1}' | sort | uniq -c | awk '{printf "%s%s %s", (NR > 1 ? ", " : ""), $$2, $$1}'); \
	if [ "$$found" -ne $(2) ]; then \
	    echo "FAIL scan: $$found SRAM macros in $(1), expected 2 x $(WAYS) ways + 14 = $(2) ($$cells)"; exit 1; \
	fi; \
	echo "scan: $$found SRAM macros in $(1), 2 x $(WAYS) ways + 14 ($$cells)"
endef

SCAN_MACROS = $(shell echo $$(( 2 * $(WAYS) + 14 )))

check-scan-macros: $(SCAN_NETLIST)
	$(call scan_macros,$(SCAN_NETLIST),$(SCAN_MACROS))

# A copy of the netlist without one flow-cache macro must fail the count.
check-scan-macros-case: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/cases
	$(PYTHON_EXE) tests/cases/macro_removed.py $(SCAN_NETLIST) $(SCAN_DIR)/cases/macro_removed.v "$(SCAN_CASE_MACRO)"
	@$(MAKE) --no-print-directory check-scan-macros SCAN_NETLIST=$(SCAN_DIR)/cases/macro_removed.v \
	    > $(SCAN_DIR)/cases/macro_removed.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL scan: $$(( $(SCAN_MACROS) - 1 )) SRAM macros" $(SCAN_DIR)/cases/macro_removed.log; then \
	    grep "^FAIL scan" $(SCAN_DIR)/cases/macro_removed.log; echo "macro_removed: failed as expected"; \
	else \
	    tail -5 $(SCAN_DIR)/cases/macro_removed.log; echo "macro_removed: did not fail on the SRAM macro count"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Shift runs
# ------------------------------------------------------------------------------

# The chain lengths come from the stitch lines of the placement log.
SCAN_LENGTHS = $$(sed -n 's/^scan: chain \([0-9]*\) on .*, \([0-9]*\) flops$$/+chain\1=\2/p' $(SCAN_PLACE_LOG))

# Run name and netlist. The exit status of the run is left in $$status.
define scan_run
	{ ls $(SCAN_CELLS)/*.v tb/macros/*.v; echo $(2); echo $(SCAN_TB); } > $(SCAN_DIR)/$(1).f; \
	start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) $(call SIM_GATE_RUN,$(SCAN_DIR)/$(1).f,checks,scan_tb,$(SCAN_SEED),$(SCAN_DIR)/cache,$(SCAN_THREADS)) \
	    +margin=$(SCAN_MARGIN) $(SCAN_LENGTHS) > $(SCAN_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E "^(info|PASS|FAIL|[0-9]+ passed)" $(SCAN_DIR)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status"
endef

check-scan: check-scan-macros $(SCAN_CELLS)/models.stamp $(SCAN_NETLIST) $(SCAN_PLACE_LOG)
	@$(call scan_run,shift,$(SCAN_NETLIST)); \
	if [ $$status -ne 0 ] || ! grep -qE "^[0-9]+ passed, 0 failed$$" $(SCAN_DIR)/shift.log; then \
	    tail -20 $(SCAN_DIR)/shift.log; echo "FAIL scan: see $(SCAN_DIR)/shift.log"; exit 1; \
	fi

# A copy of the netlist whose chain skips its first flop must fail on that
# chain alone.
check-scan-case: $(SCAN_CELLS)/models.stamp $(SCAN_NETLIST) $(SCAN_PLACE_LOG)
	@mkdir -p $(SCAN_DIR)/cases
	$(PYTHON_EXE) tests/cases/scan_link_skipped.py $(SCAN_NETLIST) $(SCAN_DIR)/cases/scan_link_skipped.v $(SCAN_CASE_CHAIN)
	@$(call scan_run,scan_link_skipped,$(SCAN_DIR)/cases/scan_link_skipped.v); \
	log=$(SCAN_DIR)/scan_link_skipped.log; \
	if [ $$status -ne 0 ] && grep -qE "^FAIL chain +$(SCAN_CASE_CHAIN) " $$log \
	        && [ $$(grep -c "^FAIL chain" $$log) -eq 1 ]; then \
	    echo "scan_link_skipped: failed on chain $(SCAN_CASE_CHAIN) as expected"; \
	else \
	    tail -20 $$log; echo "scan_link_skipped: did not fail on chain $(SCAN_CASE_CHAIN) alone"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

# A report of the placed cells of CHECK_DB by class, whose total is the
# sign-off's placed-cell count. It fails on a cell in no class, an unplaced
# cell, a clock port without a net and on more hold buffers than
# HOLD_BUFFER_MAX (the derivative's target, section 20.7: at most 6,500).
# The setup repair bound, SETUP_REPAIR_MAX (the specification's power and
# area targets of release 1.3: at most 3,000), is a check of its own,
# setup-repair-cells, so that an open row for it leaves every other bound
# judged.
CELL_CLASSES_LOG = $(CHECK_DB:.odb=.cell_classes.log)
SETUP_REPAIR_LOG = $(CHECK_DB:.odb=.setup_repair.log)
SETUP_REPAIR_MAX ?= 3000
HOLD_BUFFER_MAX  ?= 6500

.PHONY: cell-classes cell-classes-case setup-repair-cells setup-repair-cells-case

cell-classes:
	@test -f $(CHECK_DB) || { echo "FAIL cell_classes: no database $(CHECK_DB)"; exit 1; }
	@CHECK_DB=$(CHECK_DB) CELL_HOLD_MAX=$(HOLD_BUFFER_MAX) $(PNR_RUN) checks/cell_classes.tcl > $(CELL_CLASSES_LOG) 2>&1; status=$$?; \
	if grep -q "^cell_classes:" $(CELL_CLASSES_LOG); then \
	    sed -n '/^cell_classes:/,$$p' $(CELL_CLASSES_LOG); \
	else \
	    tail -5 $(CELL_CLASSES_LOG); \
	fi; \
	exit $$status

# Judges the setup repair line of the same report alone: it passes only on
# that line's PASS, and a report without the line fails.
setup-repair-cells:
	@test -f $(CHECK_DB) || { echo "FAIL setup_repair_cells: no database $(CHECK_DB)"; exit 1; }
	@CHECK_DB=$(CHECK_DB) CELL_SETUP_MAX=$(SETUP_REPAIR_MAX) $(PNR_RUN) checks/cell_classes.tcl > $(SETUP_REPAIR_LOG) 2>&1; \
	line=$$(grep -E "^(PASS|FAIL) cell_classes: ([0-9]+ setup repair cells|CELL_SETUP_MAX)" $(SETUP_REPAIR_LOG)); \
	if [ -z "$$line" ]; then tail -5 $(SETUP_REPAIR_LOG); echo "FAIL setup_repair_cells: no setup repair line in the report"; exit 1; fi; \
	echo "$$line" | sed 's/cell_classes:/setup_repair_cells:/'; \
	case "$$line" in PASS*) exit 0;; *) exit 1;; esac

# With a bound under the layout's own count each bound must fail.
cell-classes-case:
	@mkdir -p $(CASES)
	$(call expect_failure,CHECK_DB=$(CHECK_DB) CELL_HOLD_MAX=1000 $(PNR_RUN) checks/cell_classes.tcl,hold_buffer_bound,cell_classes: [0-9]* hold buffers. more than 1000)

# The derivative has 263 setup repair cells (run rel-1.7), under the 1,000
# of the hold case, so this case bounds them at 0.
setup-repair-cells-case:
	@mkdir -p $(CASES)
	$(call expect_failure,$(MAKE) --no-print-directory setup-repair-cells SETUP_REPAIR_MAX=0 SETUP_REPAIR_LOG=$(CASES)/setup_repair_bound_report.log,setup_repair_bound,setup_repair_cells: [0-9]* setup repair cells. more than 0)

# ------------------------------------------------------------------------------
# Buffers by net
# ------------------------------------------------------------------------------

# Slew and load buffers of each stage by the net that they serve, joined
# into one table by kind of net with the step that added each buffer.
BUFFER_DIR    = $(BUILD)/buffers
BUFFER_STAGES = 5_place 6_cts 7_route final

.PHONY: buffer-table
buffer-table:
	@mkdir -p $(BUFFER_DIR)
	@for stage in $(BUFFER_STAGES); do \
	    CHECK_DB=$(PNR_DIR)/$$stage.odb BUFFER_TSV=$(BUFFER_DIR)/$$stage.tsv $(PNR_RUN) checks/buffer_nets.tcl \
	        > $(BUFFER_DIR)/$$stage.log 2>&1 || { tail -5 $(BUFFER_DIR)/$$stage.log; exit 1; }; \
	    grep "^buffer_nets:" $(BUFFER_DIR)/$$stage.log; \
	done
	$(PYTHON_EXE) checks/buffer_table.py $(BUFFER_DIR)/buffer_table.rst \
	    $(foreach stage,$(BUFFER_STAGES),$(stage) $(BUFFER_DIR)/$(stage).tsv)
