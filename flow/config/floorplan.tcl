# ============================================================================
# floorplan.tcl
# Outlines, margins, macro sites and pin sides
# ============================================================================

# ----------------------------------------------------------------------------
# Placement grid
# ----------------------------------------------------------------------------

# Widths and offsets in x are kept on 0.432 um, where the 0.054 um site meets
# the 0.048 um pitch of M4 and M5, so that a lane's pins land on the top's
# tracks. Heights and offsets in y are whole 0.27 um rows.
set grid_x                 0.432

# ----------------------------------------------------------------------------
# Lane outline
# ----------------------------------------------------------------------------

# The first routed lane (R007) took 4,376.8 um2 with its taps, and the width
# is corrected once from it to the grid step nearest 54%.
set lane_width             87.264
set lane_height            95.040
set lane_core_inset        0.540

# ----------------------------------------------------------------------------
# Lane sizing
# ----------------------------------------------------------------------------

# Area that the lane gains after synthesis, in um2. Each scan twin is 0.073
# larger than its plain flop. Hold repair adds two or three buffers at each
# memory input and one buffer for every five flops on the shift paths, and the
# clock tree about one buffer for every twelve flops. Every port gets a
# buffer, and taps take 0.4% of the core. Repair at placement grew the cells
# by 4% on the first full lane.
set scan_area_per_flop          0.073
set hold_area_per_macro_input   0.174
set hold_area_per_flop          0.016
set clock_area_per_flop         0.009
set port_buffer_area            0.102
set tap_area_share              0.004
set placement_repair_share      0.04
set lane_target_utilization     54.0
set lane_routed_area            4376.8

# ----------------------------------------------------------------------------
# Lane macros
# ----------------------------------------------------------------------------

set lane_reference_master  fakeregfile_128x64
set lane_staging_master    fakeregfile_64x64
set lane_reference_orient  MY
set lane_staging_orient    R0
set lane_macro_gap         0.480
set lane_keepout_x         2.160
set lane_keepout_y         1.080

# ----------------------------------------------------------------------------
# Lane pins
# ----------------------------------------------------------------------------

# Each group is placed in order along its edge, from west to east or from
# south to north, between the two offsets. The east range ends below the
# staging memories, because M4 is blocked across them.
set lane_pin_groups {
    south  M5   12.000  86.000  {in_ready in_valid in_start in_keep* in_crossing* in_data*}
    east   M4    1.080  35.640  {cfg_idle_limit* cfg_flush stat_escapes* stat_bits* stat_objects*
                                 rst_n clk lane_ready lane_valid lane_close lane_pair* lane_data*}
    north  M5   10.000  82.000  {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_en
                                 scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
}

# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------

# The top's own cells take 4,370 um2 once placed, port buffers aside, and
# are sized to fill 60% of the top region's free area before the clock tree
# and hold buffers are added. The banks and their keep-outs block 6,583 um2
# of the 103.14 um high rows, so the region needs 4,370 / 0.60 + 6,583 =
# 13,866 um2. That is 134.44 um wide, or 134.352 um on the grid.
set top_west_margin        10.368
set top_channel            11.664
set top_region_width       134.352
set top_east_margin        0.864
set top_south_margin       6.480
set top_north_margin       2.700
set top_core_inset         0.540

# A mirrored lane's pins fall half a track pitch off the top's tracks, so the
# lanes east of the top region are moved east by 0.024 um.
set top_mirror_shift       0.024

set lane_x(0)              $top_west_margin
set lane_x(1)              [expr {$lane_x(0) + $lane_width + $top_channel}]
set top_region_x           [expr {$lane_x(1) + $lane_width}]
set lane_x(2)              [expr {$top_region_x + $top_region_width + $top_mirror_shift}]
set lane_x(3)              [expr {$lane_x(2) + $lane_width + $top_channel}]
set top_width              [expr {$lane_x(3) + $lane_width + $top_east_margin}]
set top_height             [expr {$top_south_margin + $lane_height + $top_north_margin}]
set lane_y                 $top_south_margin
set lane_orient(0)         R0
set lane_orient(1)         R0
set lane_orient(2)         MY
set lane_orient(3)         MY
set top_channel_max        12.000

# ----------------------------------------------------------------------------
# Top macros
# ----------------------------------------------------------------------------

set top_lane_master        cmp_lane
set lane_views             build/cmp_lane/final
set lane_timing_view       cmp_lane
set top_bank_master        fakeram_256x64
set top_bank_y             $top_south_margin
set top_bank_gap           0.480
set top_keepout_x          1.080
set top_keepout_y          0.540

# Bank pair p (banks 2p and 2p+1) forms column p. Columns 0 and 1 face the
# west logic channel and columns 2 and 3 the east one, so offsets from the
# region's west edge and orientations go together.
set top_bank_columns {
    14.256  MY
    50.544  R0
    67.392  MY
   103.680  R0
}

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------

# The input streams follow their lane's pins, so each port stands straight
# south of the pin that it feeds.
set top_follow_groups {
    south  M5  0  {in0_*}
    south  M5  1  {in1_*}
    south  M5  2  {in2_*}
    south  M5  3  {in3_*}
}

set top_region_x1          [expr {$top_region_x + $top_region_width}]
set top_middle             [expr {$top_width / 2.0}]
set top_pin_groups [list \
    west   M4  8.000                        96.000 \
        {hsel htrans* hwrite hsize* hburst* hprot* haddr* hwdata* hready hclk hresetn
         hreadyout hresp hrdata*} \
    south  M5  [expr {$top_middle - 2.0}]   [expr {$top_middle + 2.0}] \
        {rst_n clk} \
    north  M5  [expr {$top_region_x + 4.0}] [expr {$top_region_x1 - 4.0}] \
        {page_valid page_ready page_last page_data*} \
    north  M5  [expr {$lane_x(0) + 10.0}]   [expr {$lane_x(0) + 82.0}] \
        {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]} \
    north  M5  [expr {$lane_x(1) + 10.0}]   [expr {$lane_x(1) + 82.0}] \
        {scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]} \
    north  M5  [expr {$top_region_x + 0.5}] [expr {$top_region_x + 3.5}] \
        {scan_in[19] scan_out[19] scan_en scan_in[16] scan_out[16]} \
    north  M5  [expr {$top_region_x1 - 3.5}] [expr {$top_region_x1 - 0.5}] \
        {scan_in[17] scan_out[17] scan_in[18] scan_out[18]} \
    north  M5  [expr {$lane_x(2) + 10.0}]   [expr {$lane_x(2) + 82.0}] \
        {scan_out[11] scan_in[11] scan_out[10] scan_in[10] scan_out[9] scan_in[9] scan_out[8] scan_in[8]} \
    north  M5  [expr {$lane_x(3) + 10.0}]   [expr {$lane_x(3) + 82.0}] \
        {scan_out[15] scan_in[15] scan_out[14] scan_in[14] scan_out[13] scan_in[13] scan_out[12] scan_in[12]} \
]

# Ports that a later release adds, each group beside the scan pins of the
# first release, so that every earlier pin keeps its place. A group none of
# whose ports the netlist has is left out: release 1.2's core chains 20 and
# 21 west of the top region, 22 and 23 east of it, over the lanes' margins.
set top_added_pin_groups [list \
    north  M5  [expr {$top_region_x - 3.5}]  [expr {$top_region_x - 0.5}] \
        {scan_in[20] scan_out[20] scan_in[21] scan_out[21]} \
    north  M5  [expr {$top_region_x1 + 0.5}] [expr {$top_region_x1 + 3.5}] \
        {scan_in[22] scan_out[22] scan_in[23] scan_out[23]} \
]
