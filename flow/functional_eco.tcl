# ============================================================================
# functional_eco.tcl
# Release 1.1 change on the routed 1.0 top
# ============================================================================

source flow/common.tcl
source flow/config/$design.tcl
source flow/config/functional_eco.tcl
source flow/stages.tcl

set base_dir   $::env(ECO_BASE_DIR)
set global_dir $::env(ECO_DIR)/route
set eco_dir    $::env(ECO_DIR)/final
file mkdir $eco_dir/reports $global_dir

set ::clock_tree_built 1
open_corner_stage $base_dir $design

# The layout tool's netlist change, incremental placement and repair
# settings for this stage alone
source $::env(ECO_HOOK)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base timing
# ----------------------------------------------------------------------------

proc timing_figures {} {
    dict set figures setup_wns_ss_ps [worst_slack -max -corner SS]
    dict set figures setup_tns_ss_ps [total_negative_slack -max -corner SS]
    dict set figures hold_wns_ff_ps  [worst_slack -min -corner FF]
    dict set figures hold_wns_ss_ps  [worst_slack -min -corner SS]
    dict set figures max_slew        [sta::max_slew_violation_count]
    dict set figures max_cap         [sta::max_capacitance_violation_count]
    return $figures
}

proc report_paths {name} {
    global eco_dir
    report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $eco_dir/reports/$name.setup.rpt
    report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $eco_dir/reports/$name.hold.rpt
}

foreach corner $timing_corners {
    read_spef -corner $corner $base_dir/$design.spef
}
::port_budgets::update
set base_figures [timing_figures]
puts "eco: base $base_figures"

# Registers that launch to or capture from the clk ports, and their mean
# clock arrival at SS. Sign-off bounds their spread around that mean, and
# the stall registers join them.
set port_clock_pins {}
foreach pin [get_fanin -to [get_ports $eco_port_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        lappend port_clock_pins [get_full_name $pin]
    }
}
foreach pin [get_fanout -from [get_ports $eco_port_inputs] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
    if {[llength $clock_pin]} {
        lappend port_clock_pins [get_full_name $clock_pin]
    }
}
set port_clock_pins [lsort -unique $port_clock_pins]
set total 0.0
foreach pin $port_clock_pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
}
if {[llength $port_clock_pins] == 0} {
    error "no register at the clk ports"
}
set port_arrival [expr {$total / [llength $port_clock_pins]}]
puts [format "eco: %d port registers, mean clock arrival %.1f ps at SS" [llength $port_clock_pins] $port_arrival]

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc wire_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        dict set shapes [$net getName] [list [$wire getLength] [$wire count] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

set base_cells [cell_states]
set base_wires [wire_shapes]

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------

eco_open_edits
set changed_nets [eco_take_netlist $::env(ECO_TARGET)]
puts "eco: $changed_nets nets with other pins"

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set removed_cells {}
dict for {name state} $base_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_cells [list $name [lindex $state 0]]
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed by the netlist change"

# ----------------------------------------------------------------------------
# Stall registers at the lane pins
# ----------------------------------------------------------------------------

# Port at the root of a clock buffer's tree.
proc clock_port {inst} {
    global tech
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || [[$inst getMaster] getName] ni $tech(clock_buffers)} {
            return ""
        }
    }
    return ""
}

# Leaves are the buffers of the clk tree that drive register clock pins,
# with their arrival at SS on the 1.0 parasitics.
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(clock_buffers) || ![dict exists $base_cells [$inst getName]]
        || [clock_port $inst] ne $top_core_clock} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaves $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
            break
        }
    }
}
set arrivals {}
foreach {leaf arrival} $leaves {
    lappend arrivals $arrival
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A group of new flops gets a clock buffer of its own, beside the nearest
# leaf that arrives within the window of the median and fed from that
# leaf's input. The 1.0 leaves then keep their loads and their arrivals.
proc clock_group {flops name} {
    global leaves median eco_stall_leaf_window eco_clock_buffer new_cells
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach flop $flops {
        lassign [center $flop] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]

    set nearest ""
    foreach {leaf arrival} $leaves {
        if {abs($arrival - $median) > $eco_stall_leaf_window} {
            continue
        }
        lassign [center $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf within $eco_stall_leaf_window ps of the median arrival"
    }

    set source_net [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_clock_buffer] $name]
    set clock_net [odb::dbNet_create $block ${name}_net]
    $clock_net setSigType CLOCK
    set touch [$source_net isDoNotTouch]
    $source_net setDoNotTouch 0
    [$buffer findITerm A] connect $source_net
    $source_net setDoNotTouch $touch
    [$buffer findITerm Y] connect $clock_net
    foreach flop $flops {
        set clock_pin [$flop findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $clock_net
    }
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    return $nearest
}

# A stall register stands far from every leaf. Its clock comes from a
# buffer of the clk tree through a repeater every eco_clock_segment um or
# less, or one more, on the straight line from there to the register. The
# buffers whose arrival, at eco_clock_stage_ps a repeater, comes nearest the
# port registers' mean are tried in turn, each timed on the placement
# estimate, and the one that lands nearest is kept.
proc build_chain {flop source count name} {
    global eco_clock_buffer
    set block [ord::get_db_block]
    lassign [center $flop] x y
    lassign [center $source] source_x source_y
    set net [[$source findITerm Y] getNet]
    set master [[ord::get_db] findMaster $eco_clock_buffer]
    set cells {}
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {double($index) / $count}]
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$buffer findITerm A] connect $net
        $net setDoNotTouch $touch
        set net [odb::dbNet_create $block ${name}_${index}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {int($source_x + $share * ($x - $source_x))}] \
            [expr {int($source_y + $share * ($y - $source_y))}]
        $buffer setPlacementStatus PLACED
        lappend cells $buffer
    }
    set clock_pin [$flop findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    return [list $cells $old]
}

proc remove_chain {flop chain} {
    lassign $chain cells old
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    if {$old ne "NULL"} {
        $clock_pin connect $old
    }
    foreach buffer $cells {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

proc clock_chain {flop name target} {
    global tech top_core_clock base_cells eco_clock_segment eco_clock_stage_ps eco_clock_tries new_cells
    set block [ord::get_db_block]
    lassign [center $flop] x y
    set candidates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $tech(clock_buffers) || ![dict exists $base_cells [$inst getName]]
            || [clock_port $inst] ne $top_core_clock} {
            continue
        }
        lassign [center $inst] source_x source_y
        set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
        set count [expr {max(1, int(ceil($distance / double([dbu $eco_clock_segment]))))}]
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        foreach repeaters [list $count [expr {$count + 1}]] {
            lappend candidates [list [expr {abs($arrival + $repeaters * $eco_clock_stage_ps - $target)}] \
                $inst $repeaters]
        }
    }
    if {[llength $candidates] == 0} {
        error "no buffer of the $top_core_clock tree"
    }

    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$eco_clock_tries - 1}]] {
        lassign $candidate predicted source count
        set chain [build_chain $flop $source $count $name]
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
        remove_chain $flop $chain
        if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
            set best $source
            set best_count $count
            set best_arrival $arrival
        }
    }
    lassign [build_chain $flop $best $best_count $name] cells
    lappend new_cells {*}$cells
    return [list $best $best_count $best_arrival]
}

# Each stall register sits in the south margin below its lane's in_valid
# pin. The lane's clock pin is ahead of the lane's own tree, so the register
# gets a clock of its own.
set margin_y [expr {($top_core_inset + $top_south_margin) / 2.0}]
set lanes [macros_of $top_lane_master]
set stall_flops {}
for {set index 0} {$index < [llength $lanes]} {incr index} {
    set lane [lindex $lanes $index]
    set flop ""
    foreach inst $new_cells {
        if {[string match "in_stall?$index?*" [string map {\\ {}} [$inst getName]]]} {
            set flop $inst
        }
    }
    if {$flop eq ""} {
        error "no stall register for [$lane getName]"
    }
    set box [[$lane findITerm $eco_stall_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
    $flop setLocation $x [dbu [snap_down $margin_y]]
    $flop setPlacementStatus PLACED
    lappend stall_flops $flop

    lassign [clock_chain $flop eco_stall_clock_$index $port_arrival] source count arrival
    puts [format "eco: %s at %.1f um, clocked from %s through %d repeaters, %.1f ps at SS on the estimate" \
        [$flop getName] [microns $x] [$source getName] $count $arrival]
}

# ----------------------------------------------------------------------------
# Scan enable of the new flops
# ----------------------------------------------------------------------------

# Like the scan stage's tree: groups of at most scan_enable_fanout loads by
# place, each with its own buffer.

proc bisect {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [center [$load getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach load $loads {
        lappend keyed [list [lindex [center [$load getInst]] $axis] $load]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [bisect [lrange $sorted $half end] $limit]]
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set old_enable_nets {}
set loads {}
foreach inst $new_cells {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL"} {
        lappend old_enable_nets [$pin getNet]
        lappend loads $pin
    }
}

set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
$enable_net setDoNotTouch 0
set level 0
set index 0
while {[llength $loads] > 1} {
    set inputs {}
    foreach group [bisect $loads $scan_enable_fanout] {
        set name eco_scan_enable_$index
        set branch [odb::dbNet_create $block ${name}_net]
        set x 0
        set y 0
        foreach load $group {
            $load disconnect
            $load connect $branch
            lassign [center [$load getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set buffer [odb::dbInst_create $block $buffer_master $name]
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        $branch setDoNotTouch 1
        lappend new_cells $buffer
        lappend inputs [$buffer findITerm A]
        incr index
    }
    set loads $inputs
    incr level
}
# The tree hangs from the net of the scan enable's port buffer, which the
# 1.0 tree hangs from too, so the port keeps its one load.
set root_net $enable_net
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $base_cells [[$iterm getInst] getName]]} {
        set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
set touch [$root_net isDoNotTouch]
$root_net setDoNotTouch 0
[lindex $loads 0] connect $root_net
$root_net setDoNotTouch $touch
$enable_net setDoNotTouch 1
puts "eco: $index scan enable buffers in $level levels for the new flops"

# The netlist change gave the new flops a scan enable net of its own, which
# now drives nothing. Its driver is new too, and goes.
foreach net [lsort -unique $old_enable_nets] {
    if {$net eq $enable_net || [$net isDoNotTouch]} {
        continue
    }
    set loads_left 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads_left
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads_left == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            if {![dict exists $base_cells [$driver getName]]} {
                set new_cells [lsearch -all -inline -not -exact $new_cells $driver]
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Clocks of the other new flops
# ----------------------------------------------------------------------------

set clock_pins {}
foreach inst $new_cells {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && $inst ni $stall_flops} {
        lappend clock_pins $pin
    }
}
set index 0
foreach group [bisect $clock_pins $eco_clock_fanout] {
    set flops {}
    foreach pin $group {
        lappend flops [$pin getInst]
    }
    set leaf [clock_group $flops eco_clock_$index]
    puts "eco: [llength $flops] flops clocked beside [$leaf getName]"
    incr index
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Every 1.0 cell is locked, so only new cells move. The ECO gave each new
# cell a place beside the cells it connects to, which legalization keeps as
# near as it can.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set placed [eco_place_edits]
puts "eco: placed and routed globally, $placed"

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
::port_budgets::update
set global_figures [timing_figures]
report_paths global
puts "eco: at global route $global_figures"

# Repair works on the new cells alone. Every 1.0 cell, and every net that
# joins only 1.0 cells, is under dont_touch, so it keeps its master and its
# wiring, and hold is repaired without the padding of ends
# that meet it narrowly, which would reach across the whole 1.0 top.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set old_net 1
    foreach iterm [$net getITerms] {
        if {![dict exists $base_cells [[$iterm getInst] getName]]} {
            set old_net 0
            break
        }
    }
    if {$old_net} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
foreach inst $locked {
    $inst setDoNotTouch 1
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $eco_global_setup_target
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_global_setup_target
set_dont_use $tech(hold_cells)
foreach inst $locked {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

set placed [eco_place_edits]
estimate_parasitics -global_routing
::port_budgets::update
set repaired_figures [timing_figures]
report_paths global_repaired
puts "eco: repaired at global route, $repaired_figures"
global_route -end_incremental

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# The global route is kept, as the flow keeps its own, for the checks that
# compare the estimate with the extraction.
save_corner_stage $global_dir 2_global

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -or_seed $route_seed -output_drc $eco_dir/reports/route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $eco_dir/reports/antenna.rpt]
set channel [open $eco_dir/reports/route_drc.rpt]
set route_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

filler_placement $fill_masters
check_placement -verbose
connect_supplies
drt::check_drc -output_file $eco_dir/reports/final_drc.rpt
set channel [open $eco_dir/reports/final_drc.rpt]
set fill_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

write_db  $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $eco_dir/$design.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $eco_dir/$design.spef
foreach corner $timing_corners {
    read_spef -corner $corner $eco_dir/$design.spef
}
::port_budgets::update
set final_figures [timing_figures]
report_paths final
write_stage_report $eco_dir 1_functional_eco

# The stall registers' clock arrival against the mean of the port registers
set total 0.0
foreach pin $port_clock_pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
}
set final_port_arrival [expr {$total / [llength $port_clock_pins]}]
set stall_arrivals {}
foreach flop $stall_flops {
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    lappend stall_arrivals [format "%.1f" $arrival]
    puts [format "eco: %s clock at %.1f ps at SS, port registers' mean %.1f ps" [$flop getName] \
        $arrival $final_port_arrival]
}

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------

set final_cells [cell_states]
set added 0
set added_fill 0
set moved {}
set removed {}
set removed_fill 0
dict for {name state} $final_cells {
    if {![dict exists $base_cells $name]} {
        if {[string match FILLER* $name]} {
            incr added_fill
        } else {
            incr added
        }
    } elseif {[dict get $base_cells $name] ne $state && ![string match FILLER* $name]} {
        lappend moved $name
    }
}
dict for {name state} $base_cells {
    if {![dict exists $final_cells $name]} {
        if {[string match FILLER* $name]} {
            incr removed_fill
        } else {
            lappend removed [list $name [lindex $state 0]]
        }
    }
}
set rerouted 0
dict for {name shape} [wire_shapes] {
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $shape} {
        incr rerouted
    }
}

set channel [open $eco_dir/reports/functional_eco.rpt w]
puts $channel "# Generated by flow/functional_eco.tcl."
puts $channel [format "%-28s %12s %12s %12s %12s" figure base global repaired final]
dict for {name value} $base_figures {
    set format [expr {[string match *_ps $name] ? "%-28s %12.1f %12.1f %12.1f %12.1f" : "%-28s %12d %12d %12d %12d"}]
    puts $channel [format $format $name $value [dict get $global_figures $name] \
        [dict get $repaired_figures $name] [dict get $final_figures $name]]
}
puts $channel [format "%-28s %12.1f" port_clock_mean_ss_ps $final_port_arrival]
puts $channel [format "%-28s %s" stall_clock_ss_ps [join $stall_arrivals " "]]
puts $channel [format "%-28s %12d" cells_added $added]
puts $channel [format "%-28s %12d" cells_removed [llength $removed]]
puts $channel [format "%-28s %12d" cells_moved [llength $moved]]
puts $channel [format "%-28s %12d" fill_removed $removed_fill]
puts $channel [format "%-28s %12d" fill_added $added_fill]
puts $channel [format "%-28s %12d" nets_rerouted $rerouted]
puts $channel [format "%-28s %12d" router_violations $route_violations]
puts $channel [format "%-28s %12d" violations_after_fill $fill_violations]
puts $channel [format "%-28s %12d" antenna_violations $antenna_violations]
foreach item $removed {
    puts $channel [format "removed %-52s %s" {*}$item]
}
foreach name $moved {
    puts $channel [format "moved   %s" $name]
}
close $channel
set channel [open $eco_dir/reports/functional_eco.rpt]
puts -nonewline [read $channel]
close $channel
