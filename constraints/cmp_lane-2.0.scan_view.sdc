# ============================================================================
# cmp_lane-2.0.scan_view.sdc
# Release 2.0 lane constraints for timing views with scan_en arcs
# ============================================================================

source constraints/cmp_lane-2.0.func.sdc

# Free scan_en, so that the views carry the setup and hold arcs of every SE
# pin behind it. The top that reads the views holds the pin at 0 in its
# functional mode and times it in shift mode.
unset_case_analysis [get_ports scan_en]
