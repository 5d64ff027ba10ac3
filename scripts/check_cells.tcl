# ============================================================================
# check_cells.tcl
# Clock-tree cells, delay cells and the don't-use list
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]
start_check check-cells scripts/check_cells.tcl

source [need_file [setting CHECK_TECH]]
set tech_dir [file dirname [setting CHECK_TECH]]
read_cell_table $tech_dir/cells.tsv
set dont_use    [read_list $tech_dir/dont_use.txt]
set hold_cells  [read_list $tech_dir/hold_cells.txt]
set clock_cells [read_list $tech_dir/clock_cells.txt]
set gate_name   [setting CELLS_GATE_INSTANCE]

set clock_ports {}
foreach {match port} [regexp -all -inline {create_clock[^\n]*\[get_ports\s+\{?([^\]\}\s]+)} \
                          [read_file [setting CELLS_SDC]]] {
    lappend clock_ports $port
}
if {[llength $clock_ports] == 0} {
    give_up "[setting CELLS_SDC] creates no clock on a port"
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# Masters by instance before the scan swap, at placement, and after each
# stage that runs hold repair, in flow order.
set before_swap [def_masters [setting CELLS_SWAP_DEF]]
set placed      [def_masters [setting CELLS_PLACED_DEF]]
set repair_stages {}
foreach {stage def_file} [setting CELLS_REPAIR_DEFS] {
    lappend repair_stages $stage [def_masters $def_file]
}

# Spare flops by instance, as the spare stage planned them
set spare_flops [dict create]
if {[info exists ::env(CELLS_SPARE_PLAN)] && $::env(CELLS_SPARE_PLAN) ne ""} {
    foreach line [lrange [split [read_file [need_file $::env(CELLS_SPARE_PLAN)]] \n] 1 end] {
        if {[llength [split $line \t]] >= 2} {
            dict set spare_flops {*}[lrange [split $line \t] 0 1]
        }
    }
    if {[dict size $spare_flops] == 0} {
        give_up "$::env(CELLS_SPARE_PLAN) plans no spare"
    }
}

set block [read_layout [setting CELLS_DEF]]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Walks from each clock port through buffers, inverters and the clock pins
# of clock gates to the clock pins of registers and macros. Any other pin on
# the way is a fault of the tree.
array set tree_cell {}
array set gate_cell {}
set clock_sinks 0
set strangers {}
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "the layout has no net on clock port $port"
    }
    lappend pending [$bterm getNet]
}
array set seen_net {}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists seen_net([$net getName])]} {
        continue
    }
    set seen_net([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set kind   [expr {[info exists cell_kind($master)] ? $cell_kind($master) : ""}]
        if {[[$inst getMaster] getType] eq "BLOCK" || ($kind in {flop latch} && $pin eq "CLK")} {
            incr clock_sinks
        } elseif {$kind eq "clock_gate" && $pin eq "CLK"} {
            set gate_cell([plain_name $inst]) $master
            lappend pending {*}[output_nets $inst]
        } elseif {$kind in {buffer inverter delay}} {
            set tree_cell([plain_name $inst]) $master
            lappend pending {*}[output_nets $inst]
        } else {
            lappend strangers "[plain_name $inst]/$pin ($master)"
        }
    }
}

set tree_masters [dict create]
set wrong_tree {}
foreach name [lsort [array names tree_cell]] {
    set master $tree_cell($name)
    dict incr tree_masters $master
    if {$master ni $clock_cells} {
        lappend wrong_tree "$name ($master)"
    }
}
if {$clock_sinks == 0} {
    fail "the clock network from [join $clock_ports {, }] reaches no register"
}
if {[llength $wrong_tree] > 0} {
    fail "[llength $wrong_tree] clock-tree cells are not on the clock cell list, first [lindex $wrong_tree 0]"
}
if {[llength $strangers] > 0} {
    fail "[llength $strangers] pins on a clock net are no clock pins, buffers or inverters, first [lindex $strangers 0]"
}

set rows {}
foreach master [lsort -dictionary [dict keys $tree_masters]] {
    lappend rows [list $master $cell_flavor($master) [dict get $tree_masters $master] \
        [expr {$master in $clock_cells ? "pass" : "FAIL"}]]
}
add_table "Buffers and inverters on the clock network of [join $clock_ports {, }], with\
[array size gate_cell] clock gates aside and $clock_sinks clock pins reached." \
    {Master Flavor Instances Result} $rows

# ----------------------------------------------------------------------------
# Delay cells and the don't-use list
# ----------------------------------------------------------------------------

# A don't-use master may stand only where the flow places it on purpose:
#   delay cells of the hold list, where a hold repair stage put them: absent
#     as delay cells at placement, a delay cell from the first repair stage
#     at which the instance is one, and off the clock network;
#   clock gates, as the gate wrapper's own instance, on the clock network;
#   scan flops, as the scan swap's twin of a plain flop of the same name that
#     is not itself on the list, or as a spare of the spare stage's plan.
# Every other instance of a listed master is a fault.
set placed_delay 0
dict for {name master} $placed {
    if {$master in $hold_cells} {
        incr placed_delay
    }
}
if {$placed_delay > 0} {
    fail "$placed_delay delay cells stand in the placed database, before any hold repair"
}

proc first_repair {name} {
    global repair_stages hold_cells
    foreach {stage masters} $repair_stages {
        if {[dict exists $masters $name] && [dict get $masters $name] in $hold_cells} {
            return $stage
        }
    }
    return ""
}

set usage [dict create]
set faults [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [plain_name $inst]
    if {$master in $hold_cells} {
        set stage [first_repair $name]
        if {[info exists tree_cell($name)]} {
            dict lappend faults "delay cell on the clock network" $name
        } elseif {$stage eq ""} {
            dict lappend faults "delay cell from no hold repair stage" $name
        } else {
            set group [expr {[regexp {^(hold|input|output)[0-9]+$} $name -> prefix] ? "${prefix}N" : "other"}]
            dict incr usage "delay cell from $stage, named $group"
        }
        continue
    }
    if {$master ni $dont_use} {
        continue
    }
    if {$cell_kind($master) eq "clock_gate"} {
        if {[info exists gate_cell($name)] && [regexp "(^|\\.)$gate_name\$" $name]} {
            dict incr usage "clock gate of the wrapper"
        } else {
            dict lappend faults "clock gate that is not the wrapper's" $name
        }
        continue
    }
    if {$cell_kind($master) eq "flop" && [string match SDF* $master]} {
        if {[dict exists $before_swap $name] && [dict get $before_swap $name] ni $dont_use
            && [string match DFF* [dict get $before_swap $name]]} {
            dict incr usage "scan twin of a plain flop"
        } elseif {[dict exists $spare_flops $name] && [dict get $spare_flops $name] eq $master} {
            dict incr usage "spare flop of the spare plan"
        } else {
            dict lappend faults "scan flop that the swap did not place" $name
        }
        continue
    }
    dict lappend faults "don't-use master $master" $name
}

set rows {}
dict for {use number} $usage {
    lappend rows [list $use $number pass]
}
dict for {fault names} $faults {
    lappend rows [list $fault [llength $names] FAIL]
    fail "[llength $names] instances: $fault, first [lindex $names 0]"
}
add_table "Instances of delay cells and of don't-use masters, by the rule that admits them." \
    {Use Instances Result} $rows
finish_check
