# ------------------------------------------------------------------------------
# laypnr_steps.tcl   laypnr's own options in the layout steps
# ------------------------------------------------------------------------------

# flow/settings.tcl sources this file in every layout session, since the
# command lines of tools.mk name it (PNR_TOOL_STEPS).

# repair_design leaves the nets of ports under case analysis with all their
# loads (RSZ-9702) unless -case_ports is given. The route step lifts the
# case analysis of scan_mode for this repair, since the sign-off judges the
# slew of its nets (run rel-1.3a: 0.40 to 0.47 ns against 0.32).
proc repair_design_case_ports {} {
    repair_design -case_ports
}

# Setup repair that changes the cells of failing paths alone (-few_cells),
# to the margin given. Without it the repair sizes and buffers every path
# together, for slack and area, also where the paths meet: the derivative,
# which met on ideal clocks at +18 ps, took 2,076 buffers and 8,652 resized
# cells at placement (run cand-1.7b), and with placement alone held back
# (trial w4f) the tree step's repair put in 2,654 buffers instead.
proc repair_setup_failing_only {{margin 0}} {
    repair_timing -setup -setup_margin $margin -few_cells
}
