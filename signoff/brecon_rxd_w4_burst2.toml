# ------------------------------------------------------------------------------
# brecon_rxd_w4_burst2.toml   Workload power over the second burst
# ------------------------------------------------------------------------------

include = "signoff/brecon_rxd_w4.toml"
name    = "brecon_rxd_w4_burst2"

# First beat in on mac_valid at 4976.008 ns, last beat out on dec_valid at
# 5560.840 ns. Each edge of the window lies 0.08 to 0.09 ns from the nearest
# clk_core edge, so that no transition falls on it. The derivative's workload
# run has its bursts at the same times as the block's (run w4-01, read at the
# ports in both simulations of the bench's workload run).
[power]
from_ns = 4975.928
to_ns   = 5560.928
