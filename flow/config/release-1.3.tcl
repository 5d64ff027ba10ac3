# ============================================================================
# release-1.3.tcl
# Release 1.3 settings: spares, shift repair, port delay
# ============================================================================

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each cluster holds this mix, ahead of global placement, with two tie cells:
# one for the flops' pins and one for the gates'. The spare tie-high cell
# gives a change its constant ones. XOR2x2 stands for XOR2x1, whose FF view
# lacks an arc.
set spare_mix {
    SDFHx1_ASAP7_75t_R   5
    INVx1_ASAP7_75t_R    3
    AO32x1_ASAP7_75t_R   3
    AO221x1_ASAP7_75t_R  2
    XOR2x2_ASAP7_75t_R   2
    AND2x2_ASAP7_75t_R   2
    NAND2x1_ASAP7_75t_R  2
    OA22x2_ASAP7_75t_R   1
    OR2x2_ASAP7_75t_R    1
    AO21x1_ASAP7_75t_R   1
    NOR2x1_ASAP7_75t_R   1
    BUFx4_ASAP7_75t_R    1
    TIEHIx1_ASAP7_75t_R  1
}
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_clock_port   clk

# Cluster points as fractions of the bank height in each free column of the
# top region, and of the lane height in each lane channel.
set spare_column_rows  {0.125 0.375 0.625 0.875}
set spare_channel_rows {0.333 0.667}

# Rows of a cluster, filled from its point outwards.
set spare_rows         3

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_start        5_spares

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The lane views with arcs at scan_en (Release 1.3 Change and
# Implementation Plan, section 3.3).
set lane_timing_view   cmp_lane_scan

# One delay cell at each of these ports covers its hold window at FF, with
# this much beyond the worst miss (ps).
set port_hold_ports    {page_ready}
set port_hold_guard    60

# ----------------------------------------------------------------------------
# Shift repair
# ----------------------------------------------------------------------------

set shift_sdc_file     constraints/kotare_cmp-1.3.shift.sdc
set route_start        2_shift
