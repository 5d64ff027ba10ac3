# ============================================================================
# kotare_cmp-2.0.func.sdc
# Release 2.0 top-level constraints, functional mode, at 1.2 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 833.3 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift off, because functional paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------

set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_load 10 $ahb_outputs
set_load 5  [get_ports {in*_ready page_valid page_data* page_last scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The page banks have a typical view only, so their delays get 10%.
set banks [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late  1.10 -cell_delay $banks

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Input streams
set stream_inputs [get_ports {in*_valid in*_data* in*_keep* in*_start in*_crossing*}]
set_input_delay  {*}$core -max 400 $stream_inputs
set_input_delay  {*}$core -min 0   $stream_inputs
set_output_delay {*}$core -max 400 [get_ports in*_ready]
set_output_delay {*}$core -min 0   [get_ports in*_ready]

# Page stream
set page_outputs [get_ports {page_valid page_data* page_last}]
set_input_delay  {*}$core -max 450 [get_ports page_ready]
set_input_delay  {*}$core -min 0   [get_ports page_ready]
set_output_delay {*}$core -max 450 $page_outputs
set_output_delay {*}$core -min 0   $page_outputs

# Core reset, against the clock at the port. Its bound below ignores clock
# latency, so a budget from the registers' mean arrival would charge the
# tree's insertion delay to the outside delay.
set_input_delay  -clock clk -max 400 [get_ports rst_n]
set_input_delay  -clock clk -min 0   [get_ports rst_n]

# Scan chains and the enable: every chain but the AHB domain's chain 19, read from the
# ports, so that the constraints serve each release's chain count. In this
# mode they take 40% of the period, as at 1.0 GHz.
set bus_chains {19}
set core_chains {}
foreach port [get_ports {scan_in[*]}] {
    if {[regexp {\[([0-9]+)\]$} [get_full_name $port] -> chain] && $chain ni $bus_chains} {
        lappend core_chains $chain
    }
}
set core_scan_inputs  [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core -max 334 $core_scan_inputs
set_input_delay  {*}$core -min 0   $core_scan_inputs
set_output_delay {*}$core -max 334 $core_scan_outputs
set_output_delay {*}$core -min 0   $core_scan_outputs

# ----------------------------------------------------------------------------
# Port budgets on hclk
# ----------------------------------------------------------------------------

set bus [at_mean_arrival hclk]

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay  {*}$bus -max 2000 $ahb_inputs
set_input_delay  {*}$bus -min 0    $ahb_inputs
set_output_delay {*}$bus -max 1800 $ahb_outputs
set_output_delay {*}$bus -min 0    $ahb_outputs

# AHB-Lite reset, released synchronously to hclk. Its assertion may come at
# any time, so the sign-off configuration lists it as a crossing, and the
# transfer state that it resets directly makes no request from a split edge.
set_input_delay  {*}$bus -max 1600 [get_ports hresetn]
set_input_delay  {*}$bus -min 0    [get_ports hresetn]

# Scan chain 19
set_input_delay  {*}$bus -max 1600 [get_ports {scan_in[19]}]
set_input_delay  {*}$bus -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$bus -max 1600 [get_ports {scan_out[19]}]
set_output_delay {*}$bus -min 0    [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Bound the register bridge from clk to hclk to one core period, since its
# toggles and held data are synchronized on the far side.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Skip hold from clk to hclk, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Bound the register bridge from hclk to clk to one core period, since its
# toggles and held data are synchronized on the far side.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Skip hold from hclk to clk, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound rst_n to one core period, because it is asynchronous and enters a
# two-stage synchronizer.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_n]
# Skip hold on rst_n, because its synchronizer absorbs any arrival time.
set_false_path -hold -from [get_ports rst_n]
