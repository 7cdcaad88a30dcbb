# ------------------------------------------------------------------------------
# brecon_rxd.toml   Sign-off configuration of the closed-flat block
# ------------------------------------------------------------------------------

include = "signoff/brecon_rxd.limits.toml"
design  = "design.json"
patience = 3

# The build folder follows the Makefile's BUILD (signoff run ... -D build=DIR).
[vars]
build = "build/brecon_rxd"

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
# Release 1.4 targets
# ------------------------------------------------------------------------------

# Workload power at most 1 % above release 1.3's 72.319 mW, and leakage
# (Brecon-RXD specification, section 17). The line-rate power needs a run for
# each burst and is judged by make power-bursts.
[[goal]]
figure = "power_mw"
max    = 73.04

[[goal]]
figure = "leakage_power_mw"
max    = 2.80

# Setup slack at the slow corner in both modes, at least 25 ps.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.025

# Placed cells as the placement check counts them. The setup repair cells
# (at most 3,000) are counted by make cell-classes.
[[goal]]
figure = "placed_cells"
max    = 70500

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
