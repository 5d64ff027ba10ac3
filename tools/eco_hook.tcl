# ============================================================================
# eco_hook.tcl
# laypnr commands and settings of the functional ECO
# ============================================================================

# laypnr buffers wires over hardened blocks against crosstalk, which no
# sign-off limit asks for. On the ECO it put 335 buffers on 280 new nets over
# the banks, so the cures are off for that stage alone.
set_signoff_parts -noise_cures 0

# ----------------------------------------------------------------------------
# Netlist change and incremental placement
# ----------------------------------------------------------------------------

# update_netlist has the routed design take on a new netlist by functional
# match, keeping the cells that still serve, and returns the number of nets
# whose pins changed.
proc eco_take_netlist {netlist} {
    return [update_netlist $netlist]
}

# follow_edits opens an incremental session on its first call, and later
# places the changed cells and routes the changed nets globally. It returns
# a dict of overflow and timing figures.
proc eco_open_edits {} {
    follow_edits
}

proc eco_place_edits {} {
    return [follow_edits]
}
