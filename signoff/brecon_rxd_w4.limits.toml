# ------------------------------------------------------------------------------
# brecon_rxd_w4.limits.toml   Sign-off limits of the four-way derivative
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling of twice the 50,000-cell estimate, which the requirements give for
# the planned four ways, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Resets are the only asynchronous inputs, bounded to one clk_core period.
[timing]
max_delay_ns = 0.941

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.010, 0.02823]

[[timing.clock]]
name           = ["clk_div2"]
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.010, 0.05646]

[[timing.clock]]
name           = ["clk_div4"]
modes          = ["func"]
period_ns      = 3.764
uncertainty_ns = [0.010, 0.11292]

# Forwarded copy of clk_div4 for the register port.
[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func"]
period_ns      = 3.764
uncertainty_ns = [0.010, 0.11292]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["mac_*"]
modes    = ["func"]
input_ns = [0.040, 0.400]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
output_ns = [0.030, 0.470]
load_ff   = 10

# Register port, timed at the pins against the forwarded clk_reg.
[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_irq"]
modes     = ["func"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.7]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and scan pins in func.
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Tester side of scan shift, 40% of the scan_clk period each way.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[routing]
top_layer = "M7"

# The latency buffer (3 mW) and the undo records (1.5 mW) share one macro, and
# power is given by macro, so all ten copies carry the higher figure.
[power]
macro_mw.fakeregfile_64x64  = 3.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x128    = 1.5
macro_mw.fakeram_256x64     = 1.5

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One lookup every two clk_core cycles is 531.3 M/s at 941 ps.
[[goal]]
figure = "bench_lookup_mps"
min    = 531

# First inner beat out after the first outer beat in, in clk_core cycles.
[[goal]]
figure = "bench_latency_max_cycles"
max    = 26

# Outline at WAYS = 4: 53% of about 22,700 um2 of synthesized cells and
# macros (20,515 um2 at WAYS = 3 in release 1.4, plus a 16.72 x 84 um flow
# cache macro, a 16.72 x 42 um counter macro and about 100 um2 of a way's
# cells) is a 2:1 core of about 293 um by 146 um, and the die adds its core
# margin and track rounding. The die neither grows to ease closure nor
# shrinks below the starting utilization.
[[goal]]
figure = "die_area_um2"
min    = 44100
max    = 45500
