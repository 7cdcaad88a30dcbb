# ------------------------------------------------------------------------------
# brecon_rxd_w4_burst1.toml   Workload power over the first burst
# ------------------------------------------------------------------------------

include = "signoff/brecon_rxd_w4.toml"
name    = "brecon_rxd_w4_burst1"

# First beat in on mac_valid at 4027.480 ns, last beat out on dec_valid at
# 4612.312 ns. Each edge of the window lies 0.08 to 0.09 ns from the nearest
# clk_core edge, so that no transition falls on it. The derivative's workload
# run has its bursts at the same times as the block's (run w4-01, read at the
# ports in both simulations of the bench's workload run).
[power]
from_ns = 4027.400
to_ns   = 4612.400
