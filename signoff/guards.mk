# ------------------------------------------------------------------------------
# guards.mk   Netlist and layout checksums, SRAMs of each configuration
# ------------------------------------------------------------------------------

.PHONY: check-srams check-srams-case check-sums check-sums-case check-stages check-stages-case

# ------------------------------------------------------------------------------
# SRAMs in the synthesized netlist
# ------------------------------------------------------------------------------

# 2 x WAYS + 14 SRAMs, WAYS from the design description, and the count that
# the specification gives each configuration (sections 7.1 and 20.1), so
# that a description copied over another's cannot pass.
SRAM_NETLIST ?= $(SYNTH_DIR)/synth.v
SRAM_COUNT    = grep -cE '^\s*fake(ram|regfile)_[0-9x]+ ' $(1)
SRAMS_brecon_rxd    := 20
SRAMS_brecon_rxd_w4 := 22

check-srams: $(SRAM_NETLIST)
	@found=$$($(call SRAM_COUNT,$(SRAM_NETLIST))); expected=$$((2 * $(WAYS) + 14)); specified="$(SRAMS_$(CONFIG))"; \
	if [ "$$found" = "$$expected" ] && [ "$$found" = "$$specified" ]; then \
	    echo "PASS srams  $$found SRAMs in $(SRAM_NETLIST), 2 x $(WAYS) + 14 from $(DESIGN_DESC), $$specified specified for $(CONFIG)"; \
	else \
	    echo "FAIL srams  $$found SRAMs in $(SRAM_NETLIST), expected 2 x $(WAYS) + 14 = $$expected from $(DESIGN_DESC) and $${specified:-none} specified for $(CONFIG)"; exit 1; \
	fi

# A copy of the netlist without its last flow-cache macro must fail, and
# the netlist against a configuration's count with one way more.
check-srams-case: $(SRAM_NETLIST)
	@mkdir -p $(CASES)
	awk '/^[ \t]*fakeram_256x128 / { last = NR } { lines[NR] = $$0 } \
	    END { for (n = 1; n <= NR; n++) { if (n == last) { skip = 1 } if (!skip) print lines[n]; if (skip && lines[n] ~ /\);[ \t]*$$/) skip = 0 } }' \
	    $(SRAM_NETLIST) > $(CASES)/sram_removed.v
	$(call expect_failure,$(MAKE) --no-print-directory check-srams SRAM_NETLIST=$(CASES)/sram_removed.v,sram_removed,srams)
	$(call expect_failure,$(MAKE) --no-print-directory check-srams SRAMS_$(CONFIG)=$$(($(SRAMS_$(CONFIG)) + 2)),srams_specified,srams)

# ------------------------------------------------------------------------------
# Checksums of the block
# ------------------------------------------------------------------------------

# The block's synthesized netlist and globally placed DEF must equal
# release 1.7's (signoff/CONFIG.ci.sha256, paths under the build folder).
# Placement repeats exactly only at one thread count, that of CI.
SUMS_TABLE   := signoff/$(CONFIG).ci.sha256
SUMS_THREADS := 6
STAGE_TABLE  := signoff/$(CONFIG).stages.sha256

define check_table
	@test -n "$(1)" || { echo "FAIL $(3)  no checksum table for $(CONFIG)"; exit 1; }
	@test "$(THREADS)" = "$(2)" || { echo "FAIL $(3)  $(1) holds layouts of $(2) threads, THREADS is $(THREADS)"; exit 1; }
	@grep -v '^#' $(1) > $(BUILD)/$(3).sha256 && (cd $(BUILD) && sha256sum --check --strict $(3).sha256) > $(BUILD)/$(3).log 2>&1; status=$$?; \
	sed -e 's/^\(.*: OK\)$$/PASS $(3)  \1/' -e 's/^\(.*: FAILED.*\)$$/FAIL $(3)  \1/' $(BUILD)/$(3).log; \
	if [ $$status -eq 0 ]; then echo "PASS $(3)  $(BUILD) equals $(1)"; else echo "FAIL $(3)  $(BUILD) differs from $(1)"; exit 1; fi
endef

check-sums: $(SYNTH_DIR)/synth.v $(PNR_DIR)/4_global.def
	$(call check_table,$(SUMS_TABLE),$(SUMS_THREADS),sums)

# A table with one digit of the netlist's checksum changed must fail on it.
ALTER_FIRST_SUM = awk '!done && /^[0-9a-f]+  / { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } { print }'

check-sums-case:
	@mkdir -p $(CASES)
	$(ALTER_FIRST_SUM) $(SUMS_TABLE) > $(CASES)/sums_altered.sha256
	$(call expect_failure,$(MAKE) --no-print-directory check-sums SUMS_TABLE=$(CASES)/sums_altered.sha256,sums_altered,sums  synth/synth.v: FAILED$$)

# The block's placed, tree, routed, ECO and final DEFs must equal release
# 1.7's at four threads (signoff/CONFIG.stages.sha256).
check-stages:
	$(call check_table,$(STAGE_TABLE),4,stages)

check-stages-case:
	@mkdir -p $(CASES)
	$(ALTER_FIRST_SUM) $(STAGE_TABLE) > $(CASES)/stages_altered.sha256
	$(call expect_failure,$(MAKE) --no-print-directory check-stages STAGE_TABLE=$(CASES)/stages_altered.sha256,stages_altered,stages  pnr/5_place.def: FAILED$$)
