# ============================================================================
# finish.tcl
# Fill, final database, netlist and extracted timing
# ============================================================================

source flow/common.tcl
source flow/config/$design.tcl
source flow/stages.tcl

set eco_dir   $level_dir/eco
set final_dir $level_dir/final
set ::clock_tree_built 1
open_corner_stage $eco_dir 1_eco

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_masters
check_placement -verbose
connect_supplies

# Fill must not break the routing, so the router's checker runs once more.
file mkdir $final_dir/reports
drt::check_drc -output_file $final_dir/reports/final_drc.rpt
set channel [open $final_dir/reports/final_drc.rpt]
set fill_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "finish: $fill_violations router violations after fill"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# The DEF and the database are written ahead of extraction, which drops the
# router's patches.
write_db  $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $final_dir/$design.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner $timing_corners {
    read_spef -corner $corner $final_dir/$design.spef
}
::port_budgets::update
write_stage_report $final_dir 4_final
