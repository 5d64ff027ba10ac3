# ============================================================================
# kotare_cmp-2.0.shift.sdc
# Release 2.0 top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# Scan chains: every chain but the AHB domain's chain 19, read from the
# ports, so that the constraints serve each release's chain count.
set bus_chains {19}
set core_chains {}
foreach port [get_ports {scan_in[*]}] {
    if {[regexp {\[([0-9]+)\]$} [get_full_name $port] -> chain] && $chain ni $bus_chains} {
        lappend core_chains $chain
    }
}
set core_inputs [get_ports [concat in*_valid in*_data* in*_keep* in*_start in*_crossing* page_ready \
                                [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat in*_ready page_valid page_data* page_last \
                                 [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# Scan enable. The tester drives clk and hclk in phase in this mode, so the
# delay on clk also prices the SE pins of the hclk domain.
set_input_delay  {*}$core -max 4000 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]

# rst_n keeps its functional delay, against the clock at the port. Its
# bound below ignores clock latency, so a budget from the registers' mean
# arrival would charge the tree's insertion delay to the outside delay.
set_input_delay  -clock clk -max 400 [get_ports rst_n]
set_input_delay  -clock clk -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port budgets on hclk
# ----------------------------------------------------------------------------

set bus [at_mean_arrival hclk]

set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[19]}]
set bus_outputs [get_ports {hreadyout hrdata* hresp scan_out[19]}]
set_input_delay  {*}$bus -max 4000 $bus_inputs
set_input_delay  {*}$bus -min 0    $bus_inputs
set_output_delay {*}$bus -max 4000 $bus_outputs
set_output_delay {*}$bus -min 0    $bus_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The bounds below start at the registers, so that scan_en keeps its shift
# budget at the SE pins of both domains. They follow the capture rules of
# the Kotare-CMP Interface Specification, section 11: a capture cycle
# pulses one of clk and hclk, and no chain crosses domains, so no path
# between the domains' registers launches and captures within one test
# cycle.

# Bound the register bridge from clk to hclk to one core period, since its
# toggles and held data are synchronized on the far side.
set_max_delay 833.3 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
# Skip hold from clk to hclk registers, because no capture cycle pulses both.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]
# Bound the register bridge from hclk to clk to one core period, since its
# toggles and held data are synchronized on the far side.
set_max_delay 833.3 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
# Skip hold from hclk to clk registers, because no capture cycle pulses both.
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk]

# Bound rst_n to one core period, because it is asynchronous and enters a
# two-stage synchronizer.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_n]
# Skip hold on rst_n, because its synchronizer absorbs any arrival time.
set_false_path -hold -from [get_ports rst_n]
