# ============================================================================
# cts.tcl
# Clock tree, repair after the tree and legalization
# ============================================================================

source flow/common.tcl
source flow/config/$design.tcl
source flow/stages.tcl

set place_dir $level_dir/place
set cts_dir   $level_dir/cts
open_corner_stage $place_dir 8_placed
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable port buffer
# ----------------------------------------------------------------------------

# Port buffering skips scan_en, because case analysis holds it in the
# functional mode, and the port alone cannot drive the enable tree's roots.
# The port net is held from repair since scan stitching, so the hold is lifted
# for the insertion. The new net stays free for repair to buffer.
set port [$block findBTerm $scan_enable_port]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set buffer_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set buffer_y [microns [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [dbu 0.27])}]]
set port_net [$port getNet]
$port_net setDoNotTouch 0
insert_buffer -net [$port_net getName] -buffer_cell $port_buffer -location [list $buffer_x $buffer_y] \
    -buffer_name scan_enable_port -net_name scan_enable_port
$port_net setDoNotTouch 1

set_wire_rc -clock -layers $clock_estimate_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Bank clock pins off the tree
# ----------------------------------------------------------------------------

set bank_clocks {}
if {$design eq "kotare_cmp"} {
    foreach bank [macros_of $top_bank_master] {
        set pin [$bank findITerm $top_bank_clock_pin]
        lappend bank_clocks $pin [$pin getNet]
        $pin disconnect
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The lanes' timing views give the latency from their clock pin to their
# registers, which the tree builder balances against the top's flops.
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf $clock_root_buffer

# ----------------------------------------------------------------------------
# Bank clock pins on the register tree
# ----------------------------------------------------------------------------

# Net that a clock net hangs from, through clock buffers alone.
proc clock_root_net {net} {
    global tech
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $tech(clock_buffers)} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Leaves are the tree's buffers that drive register clock pins.
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(clock_buffers)} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaves $inst $net
            break
        }
    }
}

# A few leaves feed registers well ahead of the rest, so a bank takes only a
# leaf within the window of the median leaf's arrival at SS. A bank hung on
# the leaf itself stretched the leaf beyond the clock slew limit, so the
# bank's own buffer is fed from the leaf's input instead.
if {[llength $bank_clocks] > 0} {
    estimate_parasitics -placement
    set arrivals {}
    foreach {buffer net} $leaves {
        lappend arrivals [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
    }
    set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set bank_buffer_master [[ord::get_db] findMaster $bank_clock_buffer]
    set index 0
    foreach {pin root} $bank_clocks {
        set pin_box [$pin getBBox]
        set nearest ""
        foreach {buffer net} $leaves arrival $arrivals {
            if {[clock_root_net $net] ne $root || abs($arrival - $median) > $bank_leaf_window} {
                continue
            }
            set box [$buffer getBBox]
            set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $buffer
                set best $distance
            }
        }
        if {$nearest eq ""} {
            error "no leaf of [$root getName] for [[$pin getInst] getName]"
        }

        # The buffer stands outside the keep-out on the pin's side of the bank.
        set bank_box [[$pin getInst] getBBox]
        set width [$bank_buffer_master getWidth]
        if {[$pin_box xMin] < ([$bank_box xMin] + [$bank_box xMax]) / 2} {
            set x [expr {[$bank_box xMin] - [dbu $top_keepout_x] - $width}]
        } else {
            set x [expr {[$bank_box xMax] + [dbu $top_keepout_x]}]
        }
        set bank_buffer [odb::dbInst_create $block $bank_buffer_master bank_clock_$index]
        set bank_net [odb::dbNet_create $block bank_clock_${index}_net]
        $bank_net setSigType CLOCK
        [$bank_buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$bank_buffer findITerm Y] connect $bank_net
        $pin connect $bank_net
        $bank_buffer setLocation $x [$pin_box yMin]
        $bank_buffer setPlacementStatus PLACED
        puts [format "cts: %s fed beside its pin from the input of %s, %.1f um away" [[$pin getInst] getName] \
            [$nearest getName] [microns $best]]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Small gated clocks
# ----------------------------------------------------------------------------

set small_trees 0
foreach inst [$block getInsts] {
    set gated_clock [$inst findITerm GCLK]
    if {$gated_clock eq "NULL"} {
        continue
    }
    set net [$gated_clock getNet]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $tech(clock_buffers)} {
            set buffered 1
        }
    }
    if {!$buffered && $sinks <= $clock_small_tree_sinks} {
        insert_buffer -net [$net getName] -buffer_cell $clock_small_tree_cell \
            -buffer_name small_tree_$small_trees -net_name small_tree_$small_trees
        incr small_trees
    }
}
puts "cts: $small_trees small gated clocks buffered"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
::port_budgets::update
report_clock_latency -include_internal_latency
puts [format "cts: before repair, setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

# ----------------------------------------------------------------------------
# Port hold delays
# ----------------------------------------------------------------------------

# Worst slack of the paths from a port, or {} if none is timed
proc port_slack {port delay corner} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $corner]
    if {![llength $paths]} {
        return {}
    }
    return [get_property [lindex $paths 0] slack]
}

# A port whose paths are all short meets its hold window at FF with delay
# cells at the port, sized before hold repair, so that repair puts none on
# its branches. The guard keeps later resizing from breaking hold again.
foreach port_name $port_hold_ports {
    set hold [port_slack $port_name min FF]
    set setup [port_slack $port_name max SS]
    puts [format "cts: %s before its delay, hold %.1f ps at FF, setup %.1f ps at SS" $port_name $hold $setup]
    set cells {}
    while {$hold < $port_hold_guard && [llength $cells] < 3} {
        set port_net [[$block findBTerm $port_name] getNet]
        set touch [$port_net isDoNotTouch]
        $port_net setDoNotTouch 0
        set name port_hold_${port_name}_[llength $cells]
        set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
        set delay_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set core_area [$block getCoreArea]
        set delay_y [microns [expr {min(max([$pin_box yMin], [$core_area yMin]), [$core_area yMax] - [dbu 0.27])}]]
        insert_buffer -net [$port_net getName] -buffer_cell [lindex $tech(hold_cells) 0] \
            -location [list $delay_x $delay_y] -buffer_name $name -net_name $name
        $port_net setDoNotTouch $touch

        # The tool numbers the new cell's name, so it is found as the port
        # net's load and named again.
        set delay_cell {}
        foreach iterm [$port_net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq [lindex $tech(hold_cells) 0]} {
                set delay_cell [$iterm getInst]
            }
        }
        if {$delay_cell eq {}} {
            error "cts: no delay cell found at $port_name"
        }
        $delay_cell rename $name
        foreach master_name $tech(hold_cells) {
            $delay_cell swapMaster [[ord::get_db] findMaster $master_name]
            estimate_parasitics -placement
            set hold [port_slack $port_name min FF]
            if {$hold >= $port_hold_guard} {
                break
            }
        }
        lappend cells [[$delay_cell getMaster] getName]
    }

    # Repair must not swap the delay cells for faster ones.
    for {set index 0} {$index < [llength $cells]} {incr index} {
        [$block findInst port_hold_${port_name}_$index] setDoNotTouch 1
    }
    set setup [port_slack $port_name max SS]
    puts [format "cts: %s after its delay (%s), hold %.1f ps at FF, setup %.1f ps at SS" \
        $port_name [join $cells {, }] $hold $setup]
    if {$setup < $cts_setup_margin} {
        error "cts: the delay at $port_name leaves [format %.1f $setup] ps of setup, under $cts_setup_margin ps"
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin

# The delay cells serve hold repair alone.
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin
set_dont_use $tech(hold_cells)

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
::port_budgets::update
write_stage_report $cts_dir 1_cts
save_corner_stage $cts_dir 1_cts
