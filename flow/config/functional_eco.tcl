# ============================================================================
# functional_eco.tcl
# Release 1.1 change on the routed 1.0 top
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The 132 new flops are shared out evenly over the top's clk chains, 44
# each, so the chains stay equal. Each chain takes them where it passes
# nearest the register block, at a point in um, and they go in the order
# below. A ? stands for each bracket of a name.
set eco_chains       {16 17 18}
set eco_chain_points {
    16 {215.0 10.0}
    17 {215.0 10.0}
    18 {215.0 10.0}
}
set eco_chain_order {
    in_stall?0?* u_reg_block.lane_stalls?0?*
    in_stall?1?* u_reg_block.lane_stalls?1?*
    in_stall?2?* u_reg_block.lane_stalls?2?*
    in_stall?3?* u_reg_block.lane_stalls?3?*
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each stall register stands below its lane's in_valid pin. The other new
# flops take clock buffers of their own, at most eco_clock_fanout flops
# each, fed from a leaf within this window of the median leaf arrival at
# SS, in ps.
set eco_stall_pin           in_valid
set eco_clock_buffer        BUFx4_ASAP7_75t_R
set eco_clock_fanout        16
set eco_stall_leaf_window   15

# A stall register's clock takes a repeater every eco_clock_segment um, each
# counted at eco_clock_stage_ps at SS, and aims at the mean arrival of the
# registers at the ports that these patterns name. The eco_clock_tries best
# sources by that count are timed, and the nearest to the mean is kept.
set eco_clock_segment       80
set eco_clock_stage_ps      70
set eco_clock_tries         24
set eco_port_inputs         {in*_valid in*_data* in*_keep* in*_start in*_crossing* page_ready}
set eco_port_outputs        {in*_ready page_valid page_data* page_last}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup slack to reach at the ECO's global route, in ps. The extraction read
# the read path 19 ps worse than the global route, and the final slack must
# stay within 10 ps of 1.0's 73 ps, so the repair aims well above both. The hold margin is
# just under zero, which ends the padding of ends that meet hold narrowly.
set eco_global_setup_target 90
set eco_hold_margin         -0.5
