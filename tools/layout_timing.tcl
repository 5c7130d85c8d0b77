# ============================================================================
# layout_timing.tcl
# Timer settings of laypnr beyond OpenROAD's commands
# ============================================================================

# flow/load.tcl sources this file, which LAYOUT_TIMING names, in every layout
# stage, view session and diagnosis session that laypnr runs (tools/layout.mk).
#
# laypnr by default times the inputs of a gate that carry one signal as
# switching together, which report_dcalc shows as "Inputs that switch
# together". Sign-off and the flat timing of the views check take every arc
# from the Liberty tables, one input at a time. On the 6.1 layout of
# spe_parity that made 12.5 ps of difference on one OA332x1 gate of the
# worst path (run record r28, section 2). The repairs keep laypnr's reading,
# the more pessimistic one. The routed stage's final timing and the timing
# models call this procedure first, so that they read such inputs as
# sign-off does.
proc time_as_signoff {} {
  set_joint_inputs 0
}
