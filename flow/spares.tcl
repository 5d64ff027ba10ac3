# ============================================================================
# spares.tcl
# Spare cell clusters, tied off and fixed
# ============================================================================

source flow/common.tcl
open_stage 5_scan

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

# Bank columns: banks whose spans in x touch, with their keep-outs
set spans {}
foreach bank [macros_of $top_bank_master] {
    set box [$bank getBBox]
    lappend spans [list [expr {[microns [$box xMin]] - $top_keepout_x}] \
                        [expr {[microns [$box xMax]] + $top_keepout_x}] \
                        [microns [$box yMin]] [microns [$box yMax]]]
}
set bank_columns {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1 y0 y1
    if {[llength $bank_columns] && $x0 <= [lindex $bank_columns end 1]} {
        lassign [lindex $bank_columns end] column_x0 column_x1 column_y0 column_y1
        lset bank_columns end [list $column_x0 [expr {max($column_x1, $x1)}] \
                                   [expr {min($column_y0, $y0)}] [expr {max($column_y1, $y1)}]]
    } else {
        lappend bank_columns [list $x0 $x1 $y0 $y1]
    }
}
set bank_y0 [tcl::mathfunc::min {*}[lmap column $bank_columns {lindex $column 2}]]
set bank_y1 [tcl::mathfunc::max {*}[lmap column $bank_columns {lindex $column 3}]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# Free columns of the top region, between and beside the bank columns
set free_columns {}
set west $top_region_x
foreach column $bank_columns {
    lappend free_columns [list $west [lindex $column 0]]
    set west [lindex $column 1]
}
lappend free_columns [list $west $top_region_x1]

set points {}
foreach column $free_columns {
    set x [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
    foreach share $spare_column_rows {
        lappend points [list $x [expr {$bank_y0 + $share * ($bank_y1 - $bank_y0)}]]
    }
}

# North and south of each bank column, in the strips beside the banks
foreach column $bank_columns {
    set x [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
    lappend points [list $x [expr {($core_y0 + $bank_y0) / 2}]]
    lappend points [list $x [expr {($bank_y1 + $core_y1) / 2}]]
}

# Lane channels: gaps between neighbouring lanes no wider than a channel
set lanes {}
foreach lane [macros_of $top_lane_master] {
    set box [$lane getBBox]
    lappend lanes [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
set lanes [lsort -real -index 0 $lanes]
for {set index 1} {$index < [llength $lanes]} {incr index} {
    lassign [lindex $lanes $index-1] west_x0 west_x1 lane_y0 lane_y1
    set east_x0 [lindex $lanes $index 0]
    if {$east_x0 - $west_x1 > $top_channel_max} {
        continue
    }
    foreach share $spare_channel_rows {
        lappend points [list [expr {($west_x1 + $east_x0) / 2}] [expr {$lane_y0 + $share * ($lane_y1 - $lane_y0)}]]
    }
}

# Clusters are numbered from west to east, and from south to north
set points [lsort -real -index 0 [lsort -real -index 1 $points]]
puts "spares: [llength $points] clusters"

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Row pieces, each with the spans in x that placed cells take
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] \
                      [[$row getSite] getWidth] [$row getOrigin]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [dbu 0.27]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Lowest site origin at or after x in a row piece where a cell of this width
# fits, or the nearest such origin before x, whichever lies closer. Cells
# keep the placer's padding on both sides, from their neighbours' padding.
proc free_site {row x width} {
    global taken cell_padding
    lassign $row row_x0 row_x1 y0 y1 orient site origin
    set spans [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
    set gap [expr {2 * $cell_padding * $site}]
    set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
    set best {}
    foreach step [list $site -$site] {
        for {set at $x} {$at >= $row_x0 && $at + $width <= $row_x1} {incr at $step} {
            set clear 1
            foreach span $spans {
                if {$at < [lindex $span 1] + $gap && $at + $width + $gap > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                if {$best eq {} || abs($at - $x) < abs($best - $x)} {
                    set best $at
                }
                break
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm $spare_clock_port] getNet]
set tie_master [$db findMaster $spare_tie]
set plan_rows {}
set spare_count 0
set def_orients {R0 N MX FS MY FN R180 S}

# Places one cell as near the point as free sites allow, over the nearest
# rows, and fixes it.
proc place_near {inst point} {
    global rows taken spare_rows
    lassign $point x y
    set x [dbu $x]
    set y [dbu $y]
    set width [[$inst getMaster] getWidth]
    set by_distance [lsort -integer -index 0 [lmap row $rows {
        list [expr {abs(([lindex $row 2] + [lindex $row 3]) / 2 - $y)}] $row
    }]]
    set best {}
    foreach candidate [lrange $by_distance 0 [expr {8 * $spare_rows}]] {
        lassign $candidate row_distance row
        if {$x < [lindex $row 0] - [dbu 20] || $x > [lindex $row 1] + [dbu 20]} {
            continue
        }
        set at [free_site $row [expr {max([lindex $row 0], min($x, [lindex $row 1] - $width))}] $width]
        if {$at eq {}} {
            continue
        }
        set distance [expr {abs($at + $width / 2 - $x) + $row_distance}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $at $row]
        }
    }
    if {$best eq {}} {
        error "spares: no free site near [microns $x] [microns $y] for [$inst getName]"
    }
    lassign $best distance at row
    $inst setOrient [lindex $row 4]
    $inst setLocation $at [lindex $row 2]
    $inst setPlacementStatus FIRM
    dict lappend taken [lindex $row 2] [list $at [expr {$at + $width}]]
}

set index 0
foreach point $points {
    set cluster [format %02d $index]

    # Tie cells, one for the flops and one for the gates
    foreach kind {flops gates} number {0 1} {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$number]
        set net_$kind [odb::dbNet_create $block spare_${cluster}_low_$kind]
        [$tie findITerm L] connect [set net_$kind]
        place_near $tie $point
        $tie setDoNotTouch 1
    }

    set number 0
    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_$number]
            set flop [string match SDF* $master_name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$flop} {
                    $iterm connect $net_flops
                } else {
                    $iterm connect $net_gates
                }
            }
            place_near $inst $point

            # The tree builder reconnects the spare flops' clock pins, so
            # only the gates are held from repair.
            if {!$flop} {
                $inst setDoNotTouch 1
            }
            lappend plan_rows [join [list [$inst getName] $master_name \
                [format %.3f [microns [lindex [$inst getLocation] 0]]] \
                [format %.3f [microns [lindex [$inst getLocation] 1]]] \
                [dict get $def_orients [$inst getOrient]] $cluster] \t]
            incr number
            incr spare_count
        }
    }
    $net_flops setDoNotTouch 1
    $net_gates setDoNotTouch 1
    puts [format "spares: cluster %s at %.1f %.1f" $cluster {*}$point]
    incr index
}
connect_supplies

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set channel [open $stage_dir/spares.tsv w]
puts $channel [join {instance cell x y orient cluster} \t]
puts $channel [join $plan_rows \n]
close $channel
puts "spares: $spare_count spares in $index clusters"

save_stage 5_spares
