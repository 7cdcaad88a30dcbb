# ------------------------------------------------------------------------------
# brecon_rxd_w4.toml   Sign-off configuration of the four-way derivative
# ------------------------------------------------------------------------------

include = "signoff/brecon_rxd_w4.limits.toml"
design  = "design_w4.json"
patience = 3

# The build folder follows the Makefile's BUILD (signoff run ... -D build=DIR).
[vars]
build = "build/brecon_rxd_w4"

[files]
synth = "$build/synth/synth.v"
def   = "$build/pnr/final.def"
gds   = "$build/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's register-file models have other ports, and its RAM models OR each
# write into the word, so the project's own models stand for all four.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_div2_n", "rst_div4_n"]
modes  = ["func"]
reason = "each reset input is asynchronous and reaches only the two-flop synchronizers of rxd_clocks"

# ------------------------------------------------------------------------------
# Release 1.6 targets of the derivative
# ------------------------------------------------------------------------------

# Workload power at most release 1.4's 71.694 mW plus one flow-cache macro
# and one counter macro as release 1.4's power table gives them (1.796 and
# 1.881 mW), plus 2 %; leakage (Brecon-RXD specification, section 17). The
# line-rate power needs a run for each burst and is judged by make
# power-bursts.
[[goal]]
figure = "power_mw"
max    = 76.9

[[goal]]
figure = "leakage_power_mw"
max    = 3.05

# Setup slack at the slow corner in both modes, at least 25 ps.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.025

# Placed cells as the placement check counts them: release 1.4's 70,370,
# plus 1.2 times a way's 638 synthesized cells, plus 2 % (72,558), taken up
# to 72,560. The setup repair cells (at most 3,000) are counted by make
# cell-classes, and the hold buffers (at most 6,500) by make hold-count.
[[goal]]
figure = "placed_cells"
max    = 72560

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Each patch breaks the revert of a bad frame's updates in one way, which the
# named run catches at its end-of-run comparison, and at no frame comparison.
[[fault]]
patch = "tests/cases/counter_revert_skipped.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/meter_token_kept.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/statistic_off_by_one.patch"
fails = "bench:run/test=meters"

[[fault]]
patch = "tests/cases/learn_insert_kept.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/flow_line_kept.patch"
fails = "bench:run/test=errors"
