# ============================================================================
# power.tcl
# Supply nets, straps and via settings
# ============================================================================

set power_net              VDD
set ground_net             VSS
set rail_width             0.018

# ----------------------------------------------------------------------------
# Lane grid
# ----------------------------------------------------------------------------

# The M5 straps are the lane's supply pins, which the top reaches from M8.
# At 0.312 um each via stack from the top has four columns of cuts and the
# strap has 1.5 ohm/um. The kit's wide via for 0.216 um straps is avoided,
# because its pads on the memories' 0.096 um M4 supply bars break the deck's
# rule against even multiples of the M4 minimum width.
set lane_pin_layer         M5
set lane_strap_layer       M5
set lane_strap_width       0.312
set lane_strap_spacing     0.072
set lane_strap_pitch       4.320
set lane_strap_offset      1.080

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

set top_pin_layer          M9
set top_strap_width        0.120
set top_strap_spacing      0.072
set top_strap_pitch        4.320
set top_strap_offset       1.080

# Sign-off loads each lane at its middle, about 49 mA on each rail, and the
# current reaches the top's M8 through the lane's M5 straps and the stacks on
# them. The M8 straps come in VSS and VDD pairs, 0.24 um apart, and one pair
# straddles the lanes' middle row, so that both rails have a stack 0.12 um
# from it. At 0.48 um an M8 strap keeps its stacks' M6 and M7 pads under the
# 0.64 um width limit of M6 and needs only the minimum spacing. The M9 straps
# at 8.64 um take the M8 current after a few microns.
set top_mesh_width         0.480
set top_mesh_spacing       0.240
set top_m8_pitch           8.640
set lane_middle_y          [expr {$lane_y + $lane_height / 2.0}]
set top_m8_offset          [expr {fmod($lane_middle_y - $top_core_inset - \
                               ($top_mesh_width + $top_mesh_spacing) / 2.0, $top_m8_pitch)}]
set top_m9_width           1.600
set top_m9_spacing         1.600
set top_m9_pitch           8.640
set top_m9_offset          4.320

# Default via arrays above M5 break the cut spacing of V6 and V7 (0.045 um)
# and V8 (0.057 um), so the stacks get these cut pitches.
set cut_pitch_m5_m8        0.078
set cut_pitch_m8_m9        0.114

# Over the top region M6 carries the buses across the banks, so the stacks
# there keep four rows of cuts. Over the lanes each stack fills its M8 strap.
set lane_stack_rows        6
set top_stack_rows         4

# The lanes' input and scan pins stand on M5 at their south and north edges,
# in line with the top's M5 straps in the margins. The straps stop this far
# from a lane (um), so that a wire from a pin can turn off M5 before it meets
# a strap end.
set lane_strap_halo        0.540
