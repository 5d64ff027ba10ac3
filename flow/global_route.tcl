# ============================================================================
# global_route.tcl
# Global routing, repair on routed estimates
# ============================================================================

source flow/common.tcl
source flow/config/$design.tcl
source flow/stages.tcl

set cts_dir   $level_dir/cts
set route_dir $level_dir/route
set ::clock_tree_built 1
open_corner_stage $cts_dir $route_start

# ----------------------------------------------------------------------------
# Memory pin edges
# ----------------------------------------------------------------------------

# The memories' supply bars on M4 end 24 nm short of their pin column, so a
# via dropped onto a pin breaks the M4 spacing to the bar. M5 is blocked
# over each pin column, and every pin is then reached along M4.
set block [ord::get_db_block]
set tech_layer [[[ord::get_db] getTech] findLayer $pin_edge_block_layer]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || [$master getName] eq $top_lane_master} {
        continue
    }
    set column_west {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        if {$column_west eq {}} {
            set column_west [$box xMin]
            set column_east [$box xMax]
        }
        set column_west [expr {min($column_west, [$box xMin])}]
        set column_east [expr {max($column_east, [$box xMax])}]
    }
    set margin  [dbu $pin_edge_block_margin]
    set outline [$inst getBBox]
    odb::dbObstruction_create $block $tech_layer [expr {$column_west - $margin}] [$outline yMin] \
        [expr {$column_east + $margin}] [$outline yMax]
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $route_dir/reports
global_route -congestion_report_file $route_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
::port_budgets::update
puts [format "global_route: before repair, setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
set_dont_use $tech(hold_cells)
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $route_dir/reports/congestion_repaired.rpt

# The router writes its congestion files only where overflow is left, so a
# routing trial on a copy says whether the repaired design routes clean.
set routable [check_routability -report_file $route_dir/reports/crowded.rpt]
puts "global_route: after repair, [expr {$routable ? {routes clean} : {overflow left}}]"

estimate_parasitics -global_routing
::port_budgets::update
write_stage_report $route_dir 2_global
set channel [open $route_dir/reports/2_global.rpt a]
puts $channel [format "%-22s %s" routes_clean [expr {$routable ? "yes" : "no"}]]
close $channel
save_corner_stage $route_dir 2_global
