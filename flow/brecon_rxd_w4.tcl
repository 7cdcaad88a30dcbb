# ------------------------------------------------------------------------------
# brecon_rxd_w4.tcl   Layout settings of the four-way derivative
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die, core and pins of the derivative (Brecon-RXD specification, section 16)
set abstract_table [file join [file dirname [info script]] brecon_rxd_w4.abstract.tsv]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each kind of SRAM aims its estimate so that the final lead lands at
# sram_lead_final_aim: the drift is the mean gain of lead from the tree
# step's estimate to the final clock check on release 1.5 (run rel-1.5),
# by kind. The tighter tolerance keeps the spread of the drift (the undo
# records gained 2.0 to 22.5 ps) at least 5 ps inside the window.
set sram_lead_final_aim 47
set sram_lead_tolerance 7
set sram_lead_drift {
    *g_buffer*  1.3
    *g_count*  -0.5
    *g_flow*    6.7
    *g_meter*   1.0
    *g_tenant*  3.3
    *u_undo*   12.3
}

# clk_div2 has two tree nets of buffers alone, and the derivative hangs ten
# macros on them: with ten feeds a net, a macro already on the fuller net
# counts its own feed and cannot be hung on it again (run w4-01, where the
# second meter bank went to the early net, 76 ps ahead).
set sram_feeds_per_net 11

# The clk_div2 macros can hang only on clk_div2_trunk_buf (pins about 70 ps
# ahead) or on clkbuf_0_clk_div2_trunk (about 25 to 50 ps), so a small fall
# of the flops' mean arrival takes the far ones under the window (second
# meter bank at 24.5 ps in run cand-1.7, 24.1 ps in w4-03). On a net whose
# pins land ahead of their target, these slower feeds are tried in turn.
set sram_feed_slow_buffers {
    BUFx6f_ASAP7_75t_SL
    BUFx4f_ASAP7_75t_SL
    BUFx3_ASAP7_75t_SL
    BUFx2_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# The derivative meets setup on ideal clocks before placement repair (+18 ps
# in run cand-1.7b), so the repairs at placement and after the tree change
# the cells of failing paths alone. Repairing every path for slack and area
# took 4,995 setup repair cells (cand-1.7b), 4,769 with placement alone held
# back (trial w4f, whose tree step then inserted 2,654 buffers), and 263
# with both (trial w4g), against at most 3,000.
set setup_repair_failing_only 1
