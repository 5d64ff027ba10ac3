# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

source flow/common.tcl
open_stage 6_global

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets, ports and clocks
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan outputs low. Once a port leaves its tie net, a tie cell
# with nothing left to drive is removed.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
            set driver [[lindex [$old getITerms] 0] getInst]
            odb::dbNet_destroy $old
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    $bterm connect $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port that reaches a flop, traced back through buffers, inverters and
# clock gates.
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Splits flops into strips of equal count from west to east.
proc split_by_x {flops count} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [center $flop] 0] $flop]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set strips {}
    set total [llength $sorted]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * $total / $count}]
        lappend strips [lrange $sorted $start [expr {$end - 1}]]
        set start $end
    }
    return $strips
}

# Orders a strip so that the chain runs south down its west half and back
# north up its east half, in bands visited alternately west and east. Both
# ends then lie at the north edge, where the scan pins are.
proc chain_order {strip} {
    global chain_band
    set band [dbu $chain_band]
    set halves [split_by_x $strip 2]
    set order {}
    foreach half $halves direction {down up} {
        set keyed {}
        foreach flop $half {
            lassign [center $flop] x y
            set row [expr {$y / $band}]
            if {$direction eq "down"} {
                set row [expr {-$row}]
            }
            set along [expr {($row % 2 == 0) ? $x : -$x}]
            lappend keyed [list $row $along $flop]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# A chain never ends on a synchronizer's first stage.
proc move_sync_off_end {chain} {
    global sync_first_stage
    set pattern [format {[./]%s(\[|\$|$)} $sync_first_stage]
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp $pattern [string map {\\ {}} [[lindex $chain $index] getName]]]} {
            break
        }
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    set last [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $last]]
}

proc stitch_chain {number flops} {
    set previous [port_net "scan_in\[$number\]"]
    set index 0
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net [$flop findITerm QN] "scan_${number}_$index"]
        incr index
    }
    drive_port "scan_out\[$number\]" $previous
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set root [clock_root $inst]
    if {$root eq ""} {
        error "[$inst getName]: no clock port reaches it"
    }
    dict lappend flops_by_clock $root $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains [dict create]
if {$design eq "cmp_lane"} {
    if {[dict keys $flops_by_clock] ne [list $lane_chain_clock]} {
        error "lane flops on clocks [dict keys $flops_by_clock], not $lane_chain_clock alone"
    }
    set strips [split_by_x [dict get $flops_by_clock $lane_chain_clock] $lane_chain_count]
    for {set number 0} {$number < $lane_chain_count} {incr number} {
        dict set chains $number [chain_order [lindex $strips $number]]
    }
} else {
    foreach clock [dict keys $flops_by_clock] {
        if {$clock ni [list $top_core_clock $top_bus_clock]} {
            error "top flops on unexpected clock $clock"
        }
    }
    # Core chains are the scan ports that neither a lane nor the AHB domain
    # owns, ordered from west to east by their input pins.
    set lane_chains [expr {[llength [macros_of $top_lane_master]] * $top_lane_chain_count}]
    set keyed {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> number]} {
            continue
        }
        if {$number < $lane_chains || $number in $top_bus_chains} {
            continue
        }
        set box [$bterm getBBox]
        lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] $number]
    }
    set top_core_chains {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend top_core_chains [lindex $item 1]
    }
    if {[llength $top_core_chains] == 0} {
        error "no scan port is left for the core domain"
    }
    puts "scan: core chains from west to east: $top_core_chains"
    set strips [split_by_x [dict get $flops_by_clock $top_core_clock] [llength $top_core_chains]]
    foreach number $top_core_chains strip $strips {
        dict set chains $number [chain_order $strip]
    }
    set strips [split_by_x [dict get $flops_by_clock $top_bus_clock] [llength $top_bus_chains]]
    foreach number $top_bus_chains strip $strips {
        dict set chains $number [chain_order $strip]
    }
}

dict for {number flops} $chains {
    set flops [move_sync_off_end $flops]
    stitch_chain $number $flops
    puts [format "scan: chain %2d  %5d flops" $number [llength $flops]]
}

# ----------------------------------------------------------------------------
# Chains through the lanes
# ----------------------------------------------------------------------------

# Lane N owns top chains 4N to 4N+3, which pass straight through its ports.
if {$design eq "kotare_cmp"} {
    set lane_index 0
    foreach lane [macros_of $top_lane_master] {
        for {set bit 0} {$bit < $top_lane_chain_count} {incr bit} {
            set number [expr {$lane_index * $top_lane_chain_count + $bit}]
            set scan_in [$lane findITerm "scan_in\[$bit\]"]
            set in_net [port_net "scan_in\[$number\]"]
            if {[$scan_in getNet] ne $in_net} {
                if {[$scan_in getNet] ne "NULL"} {
                    $scan_in disconnect
                }
                $scan_in connect $in_net
            }
            set out_net [output_net [$lane findITerm "scan_out\[$bit\]"] "scan_${number}_lane"]
            drive_port "scan_out\[$number\]" $out_net
            puts [format "scan: chain %2d  through %s" $number [$lane getName]]
        }
        incr lane_index
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Splits loads in two across the wider side of their spread until each group
# fits one buffer, so the tree follows the placement.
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
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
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

set enable_net [port_net $scan_enable_port]
$enable_net setDoNotTouch 0
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}

set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
    set inputs {}
    set index 0
    foreach group [bisect $loads $scan_enable_fanout] {
        # A Verilog reader refuses a wire and an instance of one name, so each
        # buffer's output net carries a suffix.
        set name scan_enable_${level}_$index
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
        [$buffer findITerm A] connect $enable_net
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        $branch setDoNotTouch 1
        lappend inputs [$buffer findITerm A]
        incr index
        incr buffers
    }
    set loads $inputs
    incr level
}
$enable_net setDoNotTouch 1
puts "scan: enable tree of $buffers buffers in $level levels"
connect_supplies

save_stage 7_stitch
