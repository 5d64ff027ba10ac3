# ============================================================================
# shift_repair.tcl
# Hold repair of the scan enable in shift mode
# ============================================================================

source flow/common.tcl
source flow/config/$design.tcl
source flow/stages.tcl

set cts_dir $level_dir/cts
set ::clock_tree_built 1
set sdc_file $shift_sdc_file
open_corner_stage $cts_dir 1_cts
estimate_parasitics -placement
::port_budgets::update

# Worst setup at SS and hold at FF through scan_en, which only this mode times
proc enable_slacks {} {
    set enable [get_ports $::scan_enable_port]
    set setup [find_timing_paths -through $enable -path_delay max -corner SS]
    set hold  [find_timing_paths -through $enable -path_delay min -corner FF]
    if {![llength $setup] || ![llength $hold]} {
        error "shift_repair: no timed path through $::scan_enable_port"
    }
    return [list [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}

puts [format "shift_repair: before repair, scan_en setup %.1f ps at SS, hold %.1f ps at FF" {*}[enable_slacks]]
puts [format "shift_repair: before repair, setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The stitch holds the enable tree's nets from repair. They are freed for
# hold repair and held again after it.
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [string match $scan_enable_port* [$net getName]]} {
        $net setDoNotTouch 0
        lappend held [$net getName]
    }
}

# Hold alone: every path but those through SE has the functional hold check,
# which the clock-tree stage has met. Setup repair in this mode would size
# cells down against the 10 ns shift period.
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin
set_dont_use $tech(hold_cells)

foreach name $held {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
puts "shift_repair: [llength $held] enable nets freed for the repair and held again"

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
::port_budgets::update
puts [format "shift_repair: after repair, scan_en setup %.1f ps at SS, hold %.1f ps at FF" {*}[enable_slacks]]
puts [format "shift_repair: after repair, setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
save_corner_stage $cts_dir 2_shift
