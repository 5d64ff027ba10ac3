# ============================================================================
# final_place.tcl
# Incremental placement, port buffers, repair and legalization
# ============================================================================

source flow/common.tcl
open_stage 7_stitch

if {$design eq "cmp_lane"} {
    set density $lane_density
} else {
    set density $top_density
}

# ----------------------------------------------------------------------------
# Placement after stitching
# ----------------------------------------------------------------------------

# A release may have timing-driven placement reweight a larger share of the
# worst nets than the placer's default 10%.
set timing_options {}
if {[info exists timing_nets_percentage]} {
    lappend timing_options -timing_driven_nets_percentage $timing_nets_percentage
}

set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -incremental -timing_driven -routability_driven -density $density {*}$timing_options

# The top's cells are legalized inside the fence of the first placement,
# which is then lifted, so that the port buffers and the outer lanes' link
# repeaters can stand in the margins and channels.
if {$design eq "kotare_cmp"} {
    detailed_placement
    foreach blockage [[ord::get_db_block] getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

save_stage 8_placed

# Taps have no logic, so the netlist for equivalence leaves them out.
write_verilog -remove_cells [list $tap_master] $stage_dir/8_placed.v
