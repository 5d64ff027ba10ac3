# ============================================================================
# handoff_sdc.tcl
# One mode's constraints resolved on the final layout
# ============================================================================

source flow/common.tcl

set final_dir $level_dir/final
if {[info exists ::env(VIEW_DIR)]} {
    set final_dir $::env(VIEW_DIR)
}
set mode      $::env(MODE)
set mode_sdc  constraints/$design.$mode.sdc
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
    set mode_sdc $::env(MODE_SDC)
}

# The port budgets count from the tree's mean arrival, which only a built
# tree gives, so the constraints are read on the final database and written
# out with every reference resolved.
read_liberty_corner SS
read_db $final_dir/$design.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $final_dir/$design.spef
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff_sdc: $design $mode written to $::env(HANDOFF_SDC)"
