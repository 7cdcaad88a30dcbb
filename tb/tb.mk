# ------------------------------------------------------------------------------
# tb.mk   Build and run every testbench run in both simulators
# ------------------------------------------------------------------------------

TB_TOP     := brecon_rxd_tb
TB_FILES   := model/rxd_model_pkg.sv tb/rxd_tb_pkg.sv tb/brecon_rxd_tb.sv
TB_INC     := tb
TB_MODELS  := $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.v)
TB_RTL     ?= $(wildcard rtl/*.sv)
TB_RUNS    := workload mixed errors learn regs meters reset_core reset_div2 reset_div4 review1 review2 review3 \
              bad_stream
TB_PERIOD  ?= 0.941
TB_BUILD   ?= build/tb
TB_JOBS    ?= 4
TB_SEED    ?= 1

# A run passes when its last line of its own is BENCH PASS. Lines that start
# with "- " are the simulator's closing report and are skipped.
TB_VERDICT = grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS'

-include tools/tools.mk

.PHONY: test tb-verilator tb-sim check-bench-cases

test: tb-verilator tb-sim

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------

# The generated C++ is compiled without optimisation: an optimised build takes
# minutes longer than all the runs together.
tb-verilator:
	mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(TB_JOBS) --output-split 3000 -CFLAGS -O0 --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator -I$(TB_INC) \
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
# Failing case
# ------------------------------------------------------------------------------

# The bad_stream run with its reg_ack bound lowered to one clk_reg cycle must
# fail on that bound. It reuses the Verilator build of tb-verilator.
check-bench-cases:
	@test -x $(TB_BUILD)/verilator/V$(TB_TOP) || { echo "FAIL  no Verilator build in $(TB_BUILD)"; exit 1; }
	@log=$(TB_BUILD)/verilator/bad_stream_bound.log; \
	$(TB_BUILD)/verilator/V$(TB_TOP) +test=bad_stream +reg_bound=1 +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	if grep -q 'CHECK FAILED: bad stream: reg_ack waited' $$log && ! $(call TB_VERDICT,$$log); then \
	  grep 'CHECK FAILED' $$log; echo "bad_stream_bound: failed as expected"; \
	else echo "bad_stream_bound: did not fail on the reg_ack bound ($$log)"; exit 1; fi
