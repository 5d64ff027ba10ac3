# ============================================================================
# route.tcl
# Global and detailed routing, antennas and fill
# ============================================================================

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Stage of the clock-tree folder that global routing starts from
set route_start            1_cts

# Share of each layer's tracks held back from global routing, for pin access
# and the detailed router's own detours.
set route_layer_adjustment {
    M2  0.25
    M3  0.25
    M4  0.25
    M5  0.25
}

# M5 is closed over the register files' pin columns, this far on each side
# of the pins (um).
set pin_edge_block_layer   M5
set pin_edge_block_margin  0.060

# Setup margin after global routing (ps).
set route_setup_margin     20

# Slew and load are repaired to this share below their limits (percent),
# because sign-off extraction reads the long scan enable nets about 7%
# slower than the routed estimate.
set route_slew_margin      20
set route_cap_margin       20

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_bottom_layer     M2
set route_top_layer        M5
set route_seed             0

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every threshold flavor gets its own fill, because the filler keeps each
# implant region whole.
set fill_cells             {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set fill_flavors           {R L SL}
set fill_masters {}
foreach flavor $fill_flavors {
    foreach cell $fill_cells {
        lappend fill_masters ${cell}_ASAP7_75t_$flavor
    }
}
