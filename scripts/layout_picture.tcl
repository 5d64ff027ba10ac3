# ============================================================================
# layout_picture.tcl
# PNG picture of a placed or routed DEF
# ============================================================================

source build/tech/tech.tcl
source flow/config/floorplan.tcl

set design $::env(DESIGN)
if {[info exists ::env(PICTURE_LANE_VIEWS)] && $::env(PICTURE_LANE_VIEWS) ne ""} {
    set lane_views $::env(PICTURE_LANE_VIEWS)
}

read_lef $tech(tech_lef)
foreach vt {R L SL} {
    read_lef $tech(cell_lef,$vt)
}
foreach lef $tech(macro_lefs) {
    read_lef $lef
}
if {$design eq "kotare_cmp"} {
    read_lef $lane_views/cmp_lane.lef
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
# Supply wiring would hide the cells, so only signal shapes are drawn.
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)]} {
    puts stderr "layout_picture: no picture was written"
    exit 1
}
