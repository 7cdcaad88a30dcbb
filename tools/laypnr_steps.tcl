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
