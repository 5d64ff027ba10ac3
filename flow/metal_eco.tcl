# ============================================================================
# metal_eco.tcl
# Spare rewiring on the routed top, metal only
# ============================================================================

source flow/common.tcl
source flow/config/$design.tcl
source flow/stages.tcl

set base_dir $::env(ECO_BASE_DIR)
set eco_dir  $level_dir/final
file mkdir $eco_dir/reports

set ::clock_tree_built 1
open_corner_stage $base_dir $design
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base timing and layout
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

foreach corner $timing_corners {
    read_spef -corner $corner $base_dir/$design.spef
}
::port_budgets::update
set base_figures [timing_figures]
puts "metal_eco: base $base_figures"

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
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
# Change tables
# ----------------------------------------------------------------------------

# Rows of a tab-separated table with a header line, without comments.
proc read_table {path} {
    set channel [open $path]
    set rows {}
    set header {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {$header eq {}} {
            set header $fields
            continue
        }
        set row [dict create]
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $channel
    return $rows
}

proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# Pins move between nets with dont_touch lifted, and it is set again after.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list $old $net] {
        if {$other ne "NULL"} {
            set held_$other [$other isDoNotTouch]
            $other setDoNotTouch 0
        }
    }
    touch $old
    touch $net
    $iterm disconnect
    $iterm connect $net
    foreach other [list $old $net] {
        if {$other ne "NULL"} {
            $other setDoNotTouch [set held_$other]
        }
    }
    $inst setDoNotTouch $held
}

proc find_or_create_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco14_* $name]} {
        error "net $name is not in the base layout"
    }
    return [odb::dbNet_create $block $name]
}

# An estimate for the plan stops after the netlist change, with every net
# on placement parasitics and nothing routed or written.
set estimate [info exists ::env(ECO_ESTIMATE)]
if {$estimate} {
    estimate_parasitics -placement
    ::port_budgets::update
    puts "metal_eco: base on the placement estimate [timing_figures]"
} else {
    global_route -start_incremental
}

# Used spares
set spare_rows [read_table $::env(ECO_SPARES)]
set used_spares {}
foreach row $spare_rows {
    set name [dict get $row instance]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare $name is not in the base layout"
    }
    if {[[$inst getMaster] getName] ne [dict get $row cell]} {
        error "spare $name is [[$inst getMaster] getName], not [dict get $row cell]"
    }
    lappend used_spares $name
    foreach pair [dict get $row pins] {
        lassign [split $pair =] pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "spare $name has no pin $pin"
        }
        if {$net_name eq "tie"} {
            if {[$iterm getNet] eq "NULL" || ![tie_net [$iterm getNet]]} {
                error "$name/$pin is marked tie but is not on a tie cell"
            }
            continue
        }
        move_pin $iterm [find_or_create_net $net_name]
    }
}

# Moved pins of base cells
set moves [read_table $::env(ECO_MOVES)]
foreach row $moves {
    set pin [dict get $row pin]
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "no cell for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {[[$iterm getNet] getName] ne [dict get $row from]} {
        error "$pin is on [[$iterm getNet] getName], not [dict get $row from]"
    }
    move_pin $iterm [find_or_create_net [dict get $row to]]
}

# Every new net has exactly one driver and at least one load.
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {[string match eco14_* $name] && ($drivers != 1 || $loads == 0)} {
        error "net $name has $drivers drivers and $loads loads"
    }
}
puts "metal_eco: [llength $used_spares] spares used, [llength $moves] pins moved, [dict size $touched] nets touched"

proc report_new_paths {path} {
    global touched
    set channel [open $path w]
    puts $channel "# Generated by flow/metal_eco.tcl."
    puts $channel [format "%-26s %5s %8s %10s %10s %10s" net loads hpwl_um setup_ss_ps hold_ff_ps hold_ss_ps]
    foreach name [lsort -dictionary [dict keys $touched]] {
        set net [dict get $touched $name]
        set box [$net getTermBBox]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set hpwl [expr {[microns [expr {[$box dx] + [$box dy]}]]}]
        set pins [get_pins -of_objects [get_nets $name] -filter "direction==input"]
        set line [format "%-26s %5d %8.1f" $name $loads $hpwl]
        foreach {delay corner} {max SS min FF min SS} {
            set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner]
            if {[llength $paths] == 0} {
                append line [format " %10s" untimed]
                continue
            }
            append line [format " %10.1f" [get_property [lindex $paths 0] slack]]
        }
        puts $channel $line
    }
    close $channel
}

if {$estimate} {
    estimate_parasitics -placement
    ::port_budgets::update
    report_new_paths $::env(ECO_ESTIMATE)
    puts "metal_eco: estimate [timing_figures]"
    report_checks -path_delay max -corner SS -through [get_nets eco14_*] -group_path_count 8 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(ECO_ESTIMATE).setup
    exit
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Each touched net loses its wires and is routed again in whole, so no old
# segment is left hanging from a pin that moved.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion.rpt

estimate_parasitics -global_routing
::port_budgets::update
set global_figures [timing_figures]
puts "metal_eco: at global route $global_figures"

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -or_seed $route_seed -output_drc $eco_dir/reports/route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $eco_dir/reports/antenna.rpt]
set channel [open $eco_dir/reports/route_drc.rpt]
set route_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

connect_supplies
drt::check_drc -output_file $eco_dir/reports/final_drc.rpt
set channel [open $eco_dir/reports/final_drc.rpt]
set final_violations [regexp -all -line {^violation type:} [read $channel]]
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
write_stage_report $eco_dir 1_metal_eco

# New paths, one row for each changed net
report_new_paths $eco_dir/reports/new_paths.rpt
report_checks -path_delay max -corner SS -through [get_nets eco14_*] -group_path_count 8 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $eco_dir/reports/new_paths.setup.rpt
report_checks -path_delay min -corner FF -through [get_nets eco14_*] -group_path_count 8 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $eco_dir/reports/new_paths.hold.rpt

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------

set final_cells [cell_states]
set added {}
set removed {}
set changed {}
dict for {name state} $final_cells {
    if {![dict exists $base_cells $name]} {
        lappend added $name
    } elseif {[dict get $base_cells $name] ne $state} {
        lappend changed $name
    }
}
dict for {name state} $base_cells {
    if {![dict exists $final_cells $name]} {
        lappend removed $name
    }
}
# Neighbours are nets that the router rerouted without a change of pins.
# Clock and scan enable nets among them are marked, since the plan cannot
# bar them from the router's repair.
set rerouted 0
set neighbours {}
set final_wires [wire_shapes]
dict for {name shape} $final_wires {
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $shape} {
        incr rerouted
        if {![dict exists $touched $name]} {
            set net [$block findNet $name]
            set kind signal
            if {[$net getSigType] eq "CLOCK"} {
                set kind clock
            } elseif {[string match scan_enable* $name] || $name eq $scan_enable_port} {
                set kind scan_enable
            }
            lappend neighbours [list $name $kind]
        }
    }
}

set channel [open $eco_dir/reports/metal_eco.rpt w]
puts $channel "# Generated by flow/metal_eco.tcl."
puts $channel [format "%-28s %12s %12s %12s" figure base global final]
dict for {name value} $base_figures {
    set format [expr {[string match *_ps $name] ? "%-28s %12.1f %12.1f %12.1f" : "%-28s %12d %12d %12d"}]
    puts $channel [format $format $name $value [dict get $global_figures $name] [dict get $final_figures $name]]
}
puts $channel [format "%-28s %12d" spares_used [llength $used_spares]]
puts $channel [format "%-28s %12d" pins_moved [llength $moves]]
puts $channel [format "%-28s %12d" nets_touched [dict size $touched]]
puts $channel [format "%-28s %12d" cells_added [llength $added]]
puts $channel [format "%-28s %12d" cells_removed [llength $removed]]
puts $channel [format "%-28s %12d" cells_changed [llength $changed]]
puts $channel [format "%-28s %12d" nets_rerouted $rerouted]
puts $channel [format "%-28s %12d" neighbours_rerouted [llength $neighbours]]
puts $channel [format "%-28s %12d" router_violations $route_violations]
puts $channel [format "%-28s %12d" violations_final $final_violations]
puts $channel [format "%-28s %12d" antenna_violations $antenna_violations]
foreach item $neighbours {
    puts $channel [format "neighbour %-40s %s" {*}$item]
}
foreach name $added {
    puts $channel "added   $name"
}
foreach name $removed {
    puts $channel "removed $name"
}
foreach name $changed {
    puts $channel "changed $name"
}
close $channel
set channel [open $eco_dir/reports/metal_eco.rpt]
puts -nonewline [read $channel]
close $channel
