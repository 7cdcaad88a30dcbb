# ------------------------------------------------------------------------------
# brecon_rxd_eco.toml   Sign-off of the release 1.2 ECO
# ------------------------------------------------------------------------------

include = "signoff/brecon_rxd.limits.toml"
name    = "brecon_rxd_eco"
patience = 3

# The design description, RTL, model and testbench are the patched copies
# that make writes under the build folder (eco/eco.mk).
design = "$build/eco/design.json"

[vars]
build = "build/brecon_rxd"

[files]
synth = "$build/eco/synth/synth.v"
def   = "$build/eco/final.def"
gds   = "$build/eco/final.gds"

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# The rebuilt release 1.1 layout, whose DEF make checks against the release's
# checksum before the ECO starts. The cells under except are the gates of
# the old p2_code[1] logic that drive nothing once the new logic feeds its
# hold buffer, as the difference lists them (eco/diff/report.txt).
[frozen]
start  = "$build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_068324_", "_069312_", "_069314_", "_077266_", "_077267_", "_077596_",
          "_077597_", "_077598_", "_077599_", "_077600_", "_077601_", "_077602_",
          "_077603_", "_077604_", "_077605_", "_077606_", "_085049_", "_085050_",
          "_085051_", "_085057_", "_085058_", "_085059_", "_085060_", "_085061_",
          "_085062_", "_085063_", "_085064_", "_085065_", "_085066_", "_090666_",
          "_102419_", "_102420_", "_102459_", "_102460_"]
reason = "release 1.2 is an ECO on release 1.1; the listed gates of the old p2_code[1] logic are removed, since nothing reads them after the change"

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
# ECO targets
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 300

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.025

# Workload power and leakage within 0.5 % of the release 1.1 sign-off
# (140.544 mW and 2.7452 mW, so_rel11).
[[goal]]
figure = "power_ratio"
value  = "power_mw / 140.544"
min    = 0.995
max    = 1.005

[[goal]]
figure = "leakage_ratio"
value  = "leakage_power_mw / 2.7452"
min    = 0.995
max    = 1.005
