# ============================================================================
# top_floorplan.tcl
# Top outline, rows, tracks and pins
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_physical_views
read_liberty_corner SS
read_verilog $::env(NETLIST)
link_design kotare_cmp
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set core_x1 [expr {$top_width - $top_core_inset}]
set core_y1 [expr {$top_height - $top_core_inset}]
initialize_floorplan -site $tech(site) \
    -die_area  [list 0 0 $top_width $top_height] \
    -core_area [list $top_core_inset $top_core_inset $core_x1 $core_y1]
source $tech(platform)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Input streams
# ----------------------------------------------------------------------------

# Each port goes straight south of the lane pin on its net. The lanes are not
# placed yet, so the pin is taken from the abstract and moved to the lane's
# planned site and orientation.
set lanes [macros_of $top_lane_master]
if {[llength $lanes] != 4} {
    error "expected 4 $top_lane_master, found [llength $lanes]"
}

suppress_message PPL 70
foreach {side layer index patterns} $top_follow_groups {
    set lane [lindex $lanes $index]
    set lane_width_dbu [[$lane getMaster] getWidth]
    foreach port [ordered_ports $patterns] {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        set lane_pin ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $lane} {
                set lane_pin [$iterm getMTerm]
            }
        }
        if {$lane_pin eq ""} {
            error "$port does not reach [$lane getName] directly"
        }
        set box [$lane_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$lane_orient($index) eq "MY"} {
            set x [expr {$lane_width_dbu - $x}]
        }
        set x [expr {$lane_x($index) + [microns $x]}]
        place_pin -pin_name $port -layer $layer -location [edge_location $side $x] \
            -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# Other pins
# ----------------------------------------------------------------------------

foreach {side layer from to patterns} $top_pin_groups {
    place_pin_group $side $layer $from $to $patterns
}
foreach {side layer from to patterns} $top_added_pin_groups {
    if {[llength [ordered_ports $patterns]] > 0} {
        place_pin_group $side $layer $from $to $patterns
    }
}
check_all_pins_placed

save_stage 1_floorplan
