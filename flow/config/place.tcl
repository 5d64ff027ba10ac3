# ============================================================================
# place.tcl
# Taps, placement, repair and utilization
# ============================================================================

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25.0

# A tap is added wherever a site lies beyond this reach of every tap in its
# row. The stock step leaves 25 um at most, and the kit's rule is 30 um.
set tap_reach              26.0

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set lane_density           0.62
# The top's cells fill about 60% of the top region, which the placement fence
# holds them to.
set top_density            0.64
set cell_padding           1

# Stage that global placement starts from
set place_start            5_scan

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# High-fanout nets such as resets and enables are buffered to this limit.
set max_fanout             24
set port_buffer            BUFx4_ASAP7_75t_R

# Placed paths keep 60 ps in hand (ps, as the constraints), so that the
# clock tree and routing can take their share.
set setup_margin           60

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core. The routed lane holds 54%, and hold
# buffers and the clock tree still add about two points after placement.
set lane_routed_utilization      54.0
set lane_growth_after_placement  2.0
set lane_utilization_tolerance   2.0
