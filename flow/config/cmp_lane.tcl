# ============================================================================
# cmp_lane.tcl
# Lane flow settings, every stage
# ============================================================================

source flow/config/floorplan.tcl
source flow/config/power.tcl
source flow/config/place.tcl
source flow/config/scan.tcl
source flow/config/cts.tcl
source flow/config/route.tcl

# ----------------------------------------------------------------------------
# Release settings
# ----------------------------------------------------------------------------

if {[file exists $release_settings]} {
    source $release_settings
}
