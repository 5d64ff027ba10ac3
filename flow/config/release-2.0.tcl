# ============================================================================
# release-2.0.tcl
# Release 2.0 settings: the 1.2 GHz grade, both levels laid out again
# ============================================================================

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

# Hold budgets of the ports at their reference pin, corner by corner
# (flow/port_budgets.tcl). With the FF arrival taken at SS too, hold repair
# put 365 ps of delay cells on the lane's scan inputs, which the top then
# reads as setup into the lane, and 120 ps on page_ready at the top, where
# the paths have no room for it at 833.3 ps (R028).
set port_min_at_reference 1

# ----------------------------------------------------------------------------
# Top: the 1.3 plan of spares, shift repair and port hold, on the 2.0 lane
# ----------------------------------------------------------------------------

if {$design eq "kotare_cmp"} {
    source flow/config/release-1.3.tcl
    set shift_sdc_file constraints/kotare_cmp-2.0.shift.sdc

    # No delay cell at page_ready: at 833.3 ps the cell of 1.3 costs the
    # port's paths 94 ps of setup (42.3 ps before it, -51.6 ps after), and
    # their hold is +30.8 ps at FF before any repair (R028).
    set port_hold_ports {}

    # With the placer's default share of reweighted nets (10%), the page_data
    # output paths were not reweighted, and the last stages of some were
    # placed away from their pins. The inverter of page_data[8] stood 28 um
    # below its mux, with the pin 70 um above, and placement kept +57.4 ps
    # against its 60 ps margin. With the worst 20% reweighted it kept +70.7 ps.
    set timing_nets_percentage 20

    # The link buffers' and page merger's paths into the banks lose about
    # 10 ps from global routing to extraction (R029), so repair at global
    # routing aims at 40 ps.
    set route_setup_margin 40

    # The routed 2.0 lane's views; the placed lane's, which have no scan_en
    # arcs, may stand in while the lane is not routed.
    set lane_views build/cmp_lane-2.0/final
    if {[info exists ::env(LANE_VIEW_DIR)] && $::env(LANE_VIEW_DIR) ne ""} {
        set lane_views $::env(LANE_VIEW_DIR)
    }
    if {[file tail $lane_views] eq "place"} {
        set lane_timing_view cmp_lane
    }
}
