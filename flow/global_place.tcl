# ============================================================================
# global_place.tcl
# First global placement, ahead of scan stitching
# ============================================================================

source flow/common.tcl
open_stage $place_start

if {$design eq "cmp_lane"} {
    set density $lane_density
} else {
    set density $top_density
}

# ----------------------------------------------------------------------------
# Top region fence
# ----------------------------------------------------------------------------

# Timing pulls the top's link registers towards the outer lanes, into the
# channels and margins. Blockages over everything outside the top region hold
# the top's own cells inside it until final placement has placed them again,
# and are removed before the port buffers and link repeaters go in.
if {$design eq "kotare_cmp"} {
    set core [[ord::get_db_block] getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_y0 [microns [$core yMin]]
    set core_x1 [microns [$core xMax]]
    set core_y1 [microns [$core yMax]]
    create_blockage -region [list $core_x0 $core_y0 $top_region_x $core_y1]
    create_blockage -region [list $top_region_x1 $core_y0 $core_x1 $core_y1]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -routability_driven -density $density

# The placer treats the blockages as room to avoid, not as walls, and leaves
# a few cells pulled by far pins in them. Legalization moves those back.
if {$design eq "kotare_cmp"} {
    detailed_placement
}

save_stage 6_global
