# ============================================================================
# kotare_cmp.tcl
# Top flow settings, every stage
# ============================================================================

source flow/config/floorplan.tcl
source flow/config/power.tcl
source flow/config/place.tcl
source flow/config/scan.tcl
source flow/config/cts.tcl
source flow/config/route.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder would put the banks' clock pins on a tree of their own,
# clocked far earlier than the flops beside them. Their pins are left off
# the tree, and each then gets a buffer of its own beside its pin, fed from
# the input of the nearest leaf of the register tree.
set top_bank_clock_pin     clk
set bank_clock_buffer      BUFx4_ASAP7_75t_R

# Window around the median leaf arrival at SS, in ps, for the leaf that a
# bank's clock pin joins.
set bank_leaf_window       15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_top_layer        M7

# ----------------------------------------------------------------------------
# Release settings
# ----------------------------------------------------------------------------

if {[file exists $release_settings]} {
    source $release_settings
}
