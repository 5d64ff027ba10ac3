# ============================================================================
# cmp_lane-2.0.func.sdc
# Release 2.0 lane partition constraints, functional mode, at 1.2 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift off, because functional paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]

# Timing views are written without drivers, which would otherwise be counted
# into every arc of the view.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so their delays get 10%.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

# The 1.0 lane budgets scaled with the period (550 and 600 ps of 1000 become
# 458 and 500 of 833.3), and scan at 40% of the period.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Input stream
set stream_inputs [get_ports {in_valid in_data* in_keep* in_start in_crossing*}]
set_input_delay  {*}$core -max 458 $stream_inputs
set_input_delay  {*}$core -min 0   $stream_inputs
set_output_delay {*}$core -max 500 [get_ports in_ready]
set_output_delay {*}$core -min 0   [get_ports in_ready]

# Link to the page merger
set_input_delay  {*}$core -max 500 [get_ports lane_ready]
set_input_delay  {*}$core -min 0   [get_ports lane_ready]
set link_outputs [get_ports {lane_valid lane_data* lane_pair* lane_close}]
set_output_delay {*}$core -max 500 $link_outputs
set_output_delay {*}$core -min 0   $link_outputs

# Configuration, status and reset
set control_inputs [get_ports {cfg_* rst_n}]
set_input_delay  {*}$core -max 500 $control_inputs
set_input_delay  {*}$core -min 0   $control_inputs
set_output_delay {*}$core -max 500 [get_ports stat_*]
set_output_delay {*}$core -min 0   [get_ports stat_*]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -max 334 $scan_inputs
set_input_delay  {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max 334 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
