# ============================================================================
# cts.tcl
# Clock tree cells, limits and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set clock_root_buffer      BUFx12f_ASAP7_75t_R

# Clock wires are estimated as M5, where the trunks run. The lane's own wire
# table averages M4 and M5.
set clock_estimate_layer   M5

# A gated clock with this many sinks or fewer may be left without a tree, so
# it gets one buffer.
set clock_small_tree_sinks 10
set clock_small_tree_cell  BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Setup margin after the tree (ps).
set cts_setup_margin       40

# Hold slack kept at FF beyond the 8 ps of uncertainty (ps), for the change
# from estimated to extracted wires.
set hold_margin            5

# Ports whose hold window is covered by one delay cell at the port before
# hold repair
set port_hold_ports        {}
