# ============================================================================
# eco.tcl
# Repair after detailed routing
# ============================================================================

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Repair starts only where a path fails or a limit is broken on extracted
# wires. It then aims this far past zero (ps), because the changed nets are
# timed on estimates until they are routed and extracted again.
set eco_setup_margin       10

# The hold margin of the earlier stages also covers their own change from
# estimated to extracted wires. Here it padded seven shift paths that met
# hold (R015), so this stage keeps a smaller one (ps).
set eco_hold_margin        2
