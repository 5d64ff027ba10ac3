# ============================================================================
# top_power.tcl
# Top rails, straps, M8 and M9 mesh and lane connections
# ============================================================================

source flow/common.tcl
open_stage 2_macros

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# The M5 straps stop at the lanes, whose abstract blocks M5. The mesh on M8
# and M9 crosses them and feeds every strap below it.
define_pdn_grid -name top -voltage_domains CORE -pins $top_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_stripe -grid top -layer M8 -width $top_mesh_width -spacing $top_mesh_spacing \
    -pitch $top_m8_pitch -offset $top_m8_offset
add_pdn_stripe -grid top -layer M9 -width $top_m9_width -spacing $top_m9_spacing \
    -pitch $top_m9_pitch -offset $top_m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $top_stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Via stacks from the M8 straps down to each lane's M5 supply pins.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $top_lane_master \
    -halo $lane_strap_halo
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 \
    -max_rows $lane_stack_rows

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

define_pdn_grid -name banks -voltage_domains CORE -macro -cells $top_bank_master
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

save_stage 3_power
