# ------------------------------------------------------------------------------
# tb.mk   Build and run every testbench run in both simulators
# ------------------------------------------------------------------------------

TB_TOP     := brecon_rxd_tb
TB_FILES   := model/rxd_model_pkg.sv tb/rxd_tb_pkg.sv tb/brecon_rxd_tb.sv
TB_INC     := tb
TB_MODELS  := $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.v)
TB_RTL     ?= $(wildcard rtl/*.sv)
TB_RUNS    := workload mixed errors learn regs meters reset_core reset_div2 reset_div4 review1 review2 review3
TB_PERIOD  ?= 0.941
TB_BUILD   ?= build/tb
TB_JOBS    ?= 4
TB_SEED    ?= 1

# A run passes when its last line of its own is BENCH PASS. Lines that start
# with "- " are the simulator's closing report and are skipped.
TB_VERDICT = grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS'

-include tools/tools.mk

.PHONY: test tb-verilator tb-sim check-bench-logs check-bench-cases

# The logs are then compared with the release 1.4 testbench's, and each of
# the failing cases must fail.
test: tb-verilator tb-sim
	$(MAKE) --no-print-directory check-bench-logs check-bench-cases

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------

# The generated C++ is compiled at -O1: since each run is a process of its own,
# which Verilator splits into small functions, the build takes about a minute,
# and the runs are over eight times faster than at -O0.
tb-verilator:
	mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(TB_JOBS) --output-split 3000 -CFLAGS -O1 --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator -I$(TB_INC) \
	  $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_BUILD)/verilator/build.log 2>&1
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/V$(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if $(call TB_VERDICT,$$log); then echo "PASS  $$run  $${seconds}s"; \
	  else echo "FAIL  $$run  $${seconds}s  ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Four-state simulator
# ------------------------------------------------------------------------------

tb-sim:
	mkdir -p $(TB_BUILD)/sim
	printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_BUILD)/sim/files.f
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/sim/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(call SIM_RUN,$(TB_BUILD)/sim/files.f,$(TB_INC),$(TB_TOP),$(TB_SEED),$(TB_BUILD)/sim/cache) \
	    +test=$$run +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if [ $$status -eq 0 ] && $(call TB_VERDICT,$$log); then echo "PASS  $$run  $${seconds}s"; \
	  else echo "FAIL  $$run  $${seconds}s  ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Reference logs
# ------------------------------------------------------------------------------

# Every line of each run against the release 1.4 testbench's logs, less the
# simulator's report, the comparison counts and the sign-off probe's lines.
# The Verilator reference is the release's sign-off bench. The four-state
# simulator's cycle counts differ from it in seven runs with that testbench
# too, so its runs have a reference of their own, from that testbench.
check-bench-logs:
	python3 tb/compare_logs.py --no-probe tb/reference/verilator $(TB_BUILD)/verilator
	python3 tb/compare_logs.py tb/reference/sim $(TB_BUILD)/sim

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

# Each case must fail, on the Verilator build of tb-verilator: the review2 run
# with the reg_ack bound of its bad-stream case lowered to one clk_reg cycle,
# the errors run with an empty set list for check_sets, and the log comparison
# on a reference log whose frame count was altered.
check-bench-cases:
	@test -x $(TB_BUILD)/verilator/V$(TB_TOP) || { echo "FAIL  no Verilator build in $(TB_BUILD)"; exit 1; }
	@log=$(TB_BUILD)/verilator/review2_bound.log; \
	$(TB_BUILD)/verilator/V$(TB_TOP) +test=review2 +reg_bound=1 +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	if grep -q 'CHECK FAILED: bad stream: reg_ack waited' $$log && ! $(call TB_VERDICT,$$log); then \
	  grep 'CHECK FAILED' $$log; echo "review2_bound: failed as expected"; \
	else echo "review2_bound: did not fail on the reg_ack bound ($$log)"; exit 1; fi
	@log=$(TB_BUILD)/verilator/errors_empty.log; \
	$(TB_BUILD)/verilator/V$(TB_TOP) +test=errors +empty_set_list +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	if grep -q 'CHECK FAILED: errors: check_sets compared no flow line' $$log && ! $(call TB_VERDICT,$$log); then \
	  grep 'CHECK FAILED' $$log; echo "errors_empty: failed as expected"; \
	else echo "errors_empty: did not fail on the empty set list ($$log)"; exit 1; fi
	@rm -rf $(TB_BUILD)/altered && mkdir -p $(TB_BUILD)/altered && cp tb/reference/verilator/*.log $(TB_BUILD)/altered/; \
	sed -i 's/ frames sent/0 frames sent/' $(TB_BUILD)/altered/meters.log; \
	if python3 tb/compare_logs.py tb/reference/verilator $(TB_BUILD)/altered > $(TB_BUILD)/altered/compare.log; then \
	  echo "altered log: not found ($(TB_BUILD)/altered/compare.log)"; exit 1; \
	else grep -A8 '^FAIL' $(TB_BUILD)/altered/compare.log; echo "altered log: failed as expected"; fi
