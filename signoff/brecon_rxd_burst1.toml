# ------------------------------------------------------------------------------
# brecon_rxd_burst1.toml   Workload power over the first burst
# ------------------------------------------------------------------------------

include = "signoff/brecon_rxd.toml"
name    = "brecon_rxd_burst1"

# First beat in on mac_valid at 4027.480 ns, last beat out on dec_valid at
# 4612.312 ns. Each edge of the window lies 0.08 to 0.09 ns from the nearest
# clk_core edge, so that no transition falls on it.
[power]
from_ns = 4027.400
to_ns   = 4612.400
