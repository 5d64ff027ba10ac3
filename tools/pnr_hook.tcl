# ============================================================================
# pnr_hook.tcl
# laypnr timer settings for every session
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, and OpenSTA in sign-off times them one by one. On the lane's
# global-route database this read beat_data[127] 7.2 ps worse than sign-off
# (140.4 against 147.6 ps), so the flow's timer is set to sign-off's way.
set_joint_inputs 0
