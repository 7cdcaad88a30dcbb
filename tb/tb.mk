# ------------------------------------------------------------------------------
# tb.mk   Build and run every testbench run in both simulators
# ------------------------------------------------------------------------------

TB_TOP     := brecon_rxd_tb
TB_FILES   := model/rxd_model_pkg.sv tb/rxd_tb_pkg.sv tb/brecon_rxd_tb.sv
TB_INC     := tb
TB_MODELS  := $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.v)
TB_RTL     ?= $(wildcard rtl/*.sv)
TB_PROBE   := tb/rxd_ways_probe.sv
TB_RUNS    := workload mixed errors learn regs meters reset_core reset_div2 reset_div4 review1 review2 review3
TB_PERIOD  ?= 0.941
TB_BUILD   ?= $(BUILD)/tb
TB_JOBS    ?= 4
TB_SEED    ?= 1

# A run passes when its last line of its own is BENCH PASS. Lines that start
# with "- " are the simulator's closing report and are skipped.
TB_VERDICT = grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS'

# The ways probe of tb/rxd_ways_probe.sv must also have written its match line
# for the one brecon_rxd, in a file beside the log.
TB_PROBED  = test "$$(grep -c '^ways: ' $(1) 2>/dev/null)" = 1

# Reference logs of the configuration
TB_REFERENCE := tb/reference$(if $(filter brecon_rxd,$(CONFIG)),,/$(CONFIG))

-include tools/tools.mk

.PHONY: test tb-verilator tb-sim tb-ways check-bench-logs check-bench-cases check-bench-define-case

# The logs are then compared with the configuration's reference logs, and
# each of the failing cases must fail.
test: tb-ways tb-verilator tb-sim
	$(MAKE) --no-print-directory check-bench-logs check-bench-cases

# Both builds take the configuration's defines, and every run its WAYS for the
# probe to compare with.
tb-ways:
	$(if $(strip $(WAYS)),,$(error no WAYS for the ways probe: run make test from the top folder))
	@echo "tb: $(CONFIG), WAYS $(WAYS), defines $(RTL_DEFINES)"

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------

# The generated C++ is compiled at -O1: since each run is a process of its own,
# which Verilator splits into small functions, the build takes about a minute,
# and the runs are over eight times faster than at -O0.
tb-verilator: tb-ways
	mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(addprefix -D,$(RTL_DEFINES)) \
	  -j $(TB_JOBS) --output-split 3000 -CFLAGS -O1 --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator -I$(TB_INC) \
	  $(TB_RTL) $(TB_MODELS) $(TB_PROBE) $(TB_FILES) > $(TB_BUILD)/verilator/build.log 2>&1
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/verilator/$$run.log; \
	  probe=$(TB_BUILD)/verilator/$$run.ways; \
	  rm -f $$probe; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/V$(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD) +ways=$(WAYS) +ways_record=$$probe > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if $(call TB_VERDICT,$$log) && $(call TB_PROBED,$$probe); then echo "PASS  $$run  $${seconds}s  $$(cat $$probe)"; \
	  else echo "FAIL  $$run  $${seconds}s  ($$log)"; grep -h '^CHECK FAILED: ways' $$log; failed=1; fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Four-state simulator
# ------------------------------------------------------------------------------

tb-sim: tb-ways
	mkdir -p $(TB_BUILD)/sim
	printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_PROBE) $(TB_FILES) > $(TB_BUILD)/sim/files.f
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/sim/$$run.log; \
	  probe=$(TB_BUILD)/sim/$$run.ways; \
	  rm -f $$probe; \
	  start=$$(date +%s.%N); \
	  $(call SIM_RUN,$(TB_BUILD)/sim/files.f,$(TB_INC),$(TB_TOP),$(TB_SEED),$(TB_BUILD)/sim/cache) \
	    +test=$$run +period_ns=$(TB_PERIOD) +ways=$(WAYS) +ways_record=$$probe > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if [ $$status -eq 0 ] && $(call TB_VERDICT,$$log) && $(call TB_PROBED,$$probe); then \
	    echo "PASS  $$run  $${seconds}s  $$(cat $$probe)"; \
	  else echo "FAIL  $$run  $${seconds}s  ($$log)"; grep -h '^CHECK FAILED: ways' $$log; failed=1; fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Reference logs
# ------------------------------------------------------------------------------

# Every line of each run against the configuration's reference logs, less
# the simulator's report, the comparison counts and the sign-off probe's
# lines. The block's are the release 1.4 testbench's, whose Verilator logs
# come from the release's sign-off bench. The four-state simulator's cycle
# counts differ from Verilator's in seven runs with that testbench too, so
# its runs have a reference of their own. The derivative's references come
# from its first four-way runs (tb/reference/README.rst).
check-bench-logs:
	python3 tb/compare_logs.py --no-probe $(TB_REFERENCE)/verilator $(TB_BUILD)/verilator
	python3 tb/compare_logs.py $(TB_REFERENCE)/sim $(TB_BUILD)/sim

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

# Each case must fail, on the Verilator build of tb-verilator: the review2 run
# with the reg_ack bound of its bad-stream case lowered to one clk_reg cycle,
# the errors run with an empty set list for check_sets, the regs run with the
# probe given one way more than the build has, and the log comparison on a
# reference log whose frame count was altered. The four-state simulator's
# build without the define follows in check-bench-define-case.
check-bench-cases: check-bench-define-case
	@test -x $(TB_BUILD)/verilator/V$(TB_TOP) || { echo "FAIL  no Verilator build in $(TB_BUILD)"; exit 1; }
	@log=$(TB_BUILD)/verilator/review2_bound.log; \
	$(TB_BUILD)/verilator/V$(TB_TOP) +test=review2 +reg_bound=1 +period_ns=$(TB_PERIOD) +ways=$(WAYS) > $$log 2>&1; \
	if grep -q 'CHECK FAILED: bad stream: reg_ack waited' $$log && ! $(call TB_VERDICT,$$log); then \
	  grep 'CHECK FAILED' $$log; echo "review2_bound: failed as expected"; \
	else echo "review2_bound: did not fail on the reg_ack bound ($$log)"; exit 1; fi
	@log=$(TB_BUILD)/verilator/errors_empty.log; \
	$(TB_BUILD)/verilator/V$(TB_TOP) +test=errors +empty_set_list +period_ns=$(TB_PERIOD) +ways=$(WAYS) > $$log 2>&1; \
	if grep -q 'CHECK FAILED: errors: check_sets compared no flow line' $$log && ! $(call TB_VERDICT,$$log); then \
	  grep 'CHECK FAILED' $$log; echo "errors_empty: failed as expected"; \
	else echo "errors_empty: did not fail on the empty set list ($$log)"; exit 1; fi
	@log=$(TB_BUILD)/verilator/ways_over.log; over=$$(( $(WAYS) + 1 )); \
	$(TB_BUILD)/verilator/V$(TB_TOP) +test=regs +period_ns=$(TB_PERIOD) +ways=$$over > $$log 2>&1; \
	if grep -q "^CHECK FAILED: ways: .* elaborated WAYS $(WAYS), the design description gives $$over\$$" $$log \
	    && ! $(call TB_VERDICT,$$log); then \
	  grep '^CHECK FAILED' $$log; echo "ways_over: failed as expected"; \
	else echo "ways_over: did not fail on the ways probe ($$log)"; exit 1; fi
	@rm -rf $(TB_BUILD)/altered && mkdir -p $(TB_BUILD)/altered && cp $(TB_REFERENCE)/verilator/*.log $(TB_BUILD)/altered/; \
	sed -i 's/ frames sent/0 frames sent/' $(TB_BUILD)/altered/meters.log; \
	if python3 tb/compare_logs.py $(TB_REFERENCE)/verilator $(TB_BUILD)/altered > $(TB_BUILD)/altered/compare.log; then \
	  echo "altered log: not found ($(TB_BUILD)/altered/compare.log)"; exit 1; \
	else grep -A8 '^FAIL' $(TB_BUILD)/altered/compare.log; echo "altered log: failed as expected"; fi

# The four-state simulator's build of the bench without the define, while
# the design description gives WAYS, must fail on the ways probe. For the
# block, whose default is three ways, the build takes a define of four
# instead. The regs run ends at the probe, so the case costs one build.
TB_CASE_WAYS    := $(if $(filter 3,$(WAYS)),4,3)
TB_CASE_DEFINES := $(if $(filter 3,$(WAYS)),RXD_WAYS=4)

check-bench-define-case: SIM_DEFINES := $(TB_CASE_DEFINES)
check-bench-define-case: tb-ways
	@mkdir -p $(TB_BUILD)/define_case
	@printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_PROBE) $(TB_FILES) > $(TB_BUILD)/define_case/files.f
	@log=$(TB_BUILD)/define_case/regs.log; \
	$(call SIM_RUN,$(TB_BUILD)/define_case/files.f,$(TB_INC),$(TB_TOP),$(TB_SEED),$(TB_BUILD)/define_case/cache) \
	  +test=regs +period_ns=$(TB_PERIOD) +ways=$(WAYS) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && ! $(call TB_VERDICT,$$log) \
	    && grep -q '^CHECK FAILED: ways: .* elaborated WAYS $(TB_CASE_WAYS), the design description gives $(WAYS)$$' $$log; then \
	  grep '^CHECK FAILED' $$log; echo "define_missing: failed as expected, defines '$(SIM_DEFINES)'"; \
	else tail -5 $$log; echo "define_missing: did not fail on the ways probe ($$log)"; exit 1; fi

# ------------------------------------------------------------------------------
# Evaluation order
# ------------------------------------------------------------------------------

# The order in which each simulator makes several calls within one
# expression, which sets the frames that the testbench draws (tb/pending).
.PHONY: bench-order
bench-order:
	@mkdir -p $(TB_BUILD)/order
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module evaluation_order -Mdir $(TB_BUILD)/order/verilator \
	  tests/cases/evaluation_order.sv > $(TB_BUILD)/order/build.log 2>&1 || { tail -5 $(TB_BUILD)/order/build.log; exit 1; }
	@$(TB_BUILD)/order/verilator/Vevaluation_order | grep '^order:' | sed 's/^/verilator /'
	@echo tests/cases/evaluation_order.sv > $(TB_BUILD)/order/files.f
	@$(call SIM_RUN,$(TB_BUILD)/order/files.f,tb,evaluation_order,1,$(TB_BUILD)/order/cache) | grep '^order:' | sed 's/^/four-state /'
