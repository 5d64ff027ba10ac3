# ============================================================================
# eco_hook.tcl
# laypnr repair settings of the functional ECO
# ============================================================================

# laypnr buffers wires over hardened blocks against crosstalk, which no
# sign-off limit asks for. On the ECO it put 335 buffers on 280 new nets over
# the banks, so the cures are off for that stage alone.
set_signoff_parts -noise_cures 0
