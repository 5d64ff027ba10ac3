# ============================================================================
# eco_target.tcl
# Scan netlist of the changed top for the ECO
# ============================================================================

source flow/common.tcl
source flow/config/functional_eco.tcl

read_physical_views
read_liberty_corner SS
read_verilog $::env(NETLIST)
link_design kotare_cmp

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The same swap as the scan stage of the layout, with every scan enable on
# the port, since the ECO matches signals and not buffers.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set twins [dict create {*}$scan_twins]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF)(\w*)_(ASAP7_75t_\w+)$} $master_name -> family size vt]} {
        continue
    }
    if {![dict exists $twins $family$size]} {
        error "[$inst getName]: $master_name has no scan twin"
    }
    set twin [$db findMaster [dict get $twins $family$size]_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
}

# ----------------------------------------------------------------------------
# Chains of the base layout
# ----------------------------------------------------------------------------

proc net_of {item} {
    set block [ord::get_db_block]
    if {[lindex $item 0] eq "port"} {
        set bterm [$block findBTerm [lindex $item 1]]
        if {$bterm eq "NULL"} {
            error "no port [lindex $item 1]"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $item 1]]
            $bterm connect $net
        }
        return $net
    }
    set inst [$block findInst [lindex $item 1]]
    if {$inst eq "NULL"} {
        error "no cell [lindex $item 1]"
    }
    set iterm [$inst findITerm [lindex $item 2]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_scan_[$block getNets | llength]"]
        $iterm connect $net
    }
    return $net
}

# A sink takes the net of its source. A scan output port leaves its tie net.
proc join_scan {sink source} {
    set block [ord::get_db_block]
    set net [net_of $source]
    if {[lindex $sink 0] eq "port"} {
        set bterm [$block findBTerm [lindex $sink 1]]
        set old [$bterm getNet]
        if {$old eq $net} {
            return
        }
        if {$old ne "NULL"} {
            $bterm disconnect
        }
        $bterm connect $net
        return
    }
    set iterm [[$block findInst [lindex $sink 1]] findITerm [lindex $sink 2]]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set channel [open $::env(ECO_SCAN_MAP)]
set sources [dict create]
set places  [dict create]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lassign $line sink source place
    if {[lindex $sink 0] eq "pin" && [$block findInst [lindex $sink 1]] eq "NULL"} {
        error "the base layout's flop [lindex $sink 1] is not in the new netlist"
    }
    dict set sources $sink $source
    dict set places  $sink $place
}
close $channel

# ----------------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------------

set mapped [dict create]
dict for {sink source} $sources {
    dict set mapped [lrange $sink 0 1] 1
}
set new_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $mapped [list pin [$inst getName]]]} {
        lappend new_flops [$inst getName]
    }
}
puts "eco: [llength $new_flops] new flops"

# The new flops, in the order of the settings, are shared out evenly over
# the chains.
set ordered {}
foreach pattern $eco_chain_order {
    foreach name [lsort -dictionary $new_flops] {
        if {[string match $pattern [string map {\\ {}} $name]] && $name ni $ordered} {
            lappend ordered $name
        }
    }
}
foreach name $new_flops {
    if {$name ni $ordered} {
        error "new flop $name matches no pattern of the settings"
    }
}

# Sinks of a chain from its scan input on, by following sources.
proc chain_sinks {chain} {
    global sources
    set by_source [dict create]
    dict for {sink source} $sources {
        dict set by_source $source $sink
    }
    set sinks {}
    set source [list port "scan_in\[$chain\]"]
    while {[dict exists $by_source $source]} {
        set sink [dict get $by_source $source]
        lappend sinks $sink
        if {[lindex $sink 0] eq "port"} {
            break
        }
        set source [list pin [lindex $sink 1] QN]
    }
    if {[lindex $sinks end] ne [list port "scan_out\[$chain\]"]} {
        error "chain $chain does not run from scan_in to scan_out"
    }
    return $sinks
}

# Each chain takes its share where it passes nearest the settings' point,
# between two flops that no buffer or hold cell parts, so no 1.0 cell loses
# its place in the chain.
set count [llength $eco_chains]
set total [llength $ordered]
set start 0
foreach chain $eco_chains {
    set end [expr {$start + $total / $count + ($start == 0 ? $total % $count : 0)}]
    set share [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    lassign [dict get $eco_chain_points $chain] point_x point_y

    set best ""
    foreach sink [chain_sinks $chain] {
        set place [dict get $places $sink]
        if {[llength $place] != 3 || ![lindex $place 2]} {
            continue
        }
        lassign $place x y
        set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sink
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "chain $chain has no direct link between flops"
    }

    set previous [dict get $sources $best]
    foreach name $share {
        dict set sources [list pin $name SI] $previous
        set previous [list pin $name QN]
    }
    dict set sources $best $previous
    puts [format "eco: chain %d takes %d flops ahead of %s, %.1f um from its point" \
        $chain [llength $share] [lindex $best 1] $best_distance]
}

dict for {sink source} $sources {
    join_scan $sink $source
}

# ----------------------------------------------------------------------------
# Ties left over
# ----------------------------------------------------------------------------

# The scan outputs left their tie cells, which now drive nothing.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

write_verilog $::env(ECO_TARGET)
puts "eco: wrote $::env(ECO_TARGET)"
