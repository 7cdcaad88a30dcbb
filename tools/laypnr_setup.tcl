# ------------------------------------------------------------------------------
# laypnr_setup.tcl   laypnr's own settings for the sessions timed as sign-off
# ------------------------------------------------------------------------------

# flow/settings.tcl sources this file where the command line names it
# (PNR_SIGNOFF_RUN in tools.mk): in the ECO and its setup guard, the hand-off
# views and the layout checks and counts, whose figures are held against the
# sign-off's.
#
# laypnr times the inputs of one gate that carry one signal as switching
# together by default, which OpenSTA, and so the sign-off, does not. On the
# release 1.0 layout that put the falling arc B1 to Y of the AO33x2 on the
# worst mac_sop path, whose A2 and B1 share a net, 9.8 ps (10.3 ps derated)
# over OpenSTA's delay, and the timing model written from that session
# 7.1 ps over flat timing. These sessions time such inputs one by one, as
# the sign-off does.
set_joint_inputs 0
