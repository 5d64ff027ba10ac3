# ============================================================================
# scan.tcl
# Scan twins, chains and synchronizer stages
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Plain flop and its scan twin. The Vt suffix carries over. Both have QN
# only, so every chain inverts at each stage.
set scan_twins {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
}
set scan_enable_port       scan_en

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set lane_chain_count       4
set lane_chain_clock       clk

# Top chains 0 to 15 pass through the lanes, four a lane, and chain 19 holds
# the AHB domain. Every other chain of the netlist's scan ports holds the
# core domain: the stitch reads their count from the ports and gives them
# strips from west to east in the order of their pins.
set top_lane_chain_count   4
set top_core_clock         clk
set top_bus_chains         {19}
set top_bus_clock          hclk

# Flops are visited in bands of this height, alternately west and east.
set chain_band             2.160

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The layout tool reads the slew at the far loads of a long net well below
# sign-off (221 against 329 ps on a 16-load net of the top), so no repair
# catches a slow enable net. Eight loads keep each net short.
set scan_enable_buffer     BUFx4_ASAP7_75t_R
set scan_enable_fanout     8

# The first stage of every two-stage synchronizer carries this register
# name. A chain never ends on one, because its output would then reach a
# port untimed.
set sync_first_stage       stage1

# Spare cells carry this prefix and join no chain.
set spare_prefix           spare_
