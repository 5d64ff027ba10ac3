# ============================================================================
# path_classes.tcl
# Worst setup paths of a stage database at SS, grouped by class
# ============================================================================

# A class is the pair of where a path starts and where it ends: a port group
# (the port name without its bit index), a macro by its master, or the
# module path of a register, three levels deep with loop indices folded.
# The stage is timed as the layout stages time it: the slow corner, the
# level's constraints, and wires estimated from the placement, or from the
# global routes once those exist; clocks are ideal before the tree.
#
# Variables: DESIGN, LEVEL_DIR, SDC (as for a stage), CLASS_DB (the stage
# database), CLASS_WIRES (placement or global_route), CLASS_TREE (0 before
# the clock tree, 1 after), CLASS_SLACK_PS (endpoints up to this slack are
# counted), CLASS_OUT (the report).

source flow/common.tcl

foreach variable {CLASS_DB CLASS_WIRES CLASS_TREE CLASS_SLACK_PS CLASS_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts stderr "path_classes: $variable is not set"
        exit 1
    }
}
if {$::env(CLASS_WIRES) ni {placement global_route}} {
    puts stderr "path_classes: CLASS_WIRES is $::env(CLASS_WIRES), not placement or global_route"
    exit 1
}

read_liberty_corner SS
read_db $::env(CLASS_DB)
set ::clock_tree_built $::env(CLASS_TREE)
if {$::clock_tree_built} {
    source flow/port_budgets.tcl
}
read_sdc $sdc_file
source $tech($design,rc)
set_routing_layers \
    -signal [join $tech($design,signal_layers) -] \
    -clock  [join $tech($design,clock_layers) -]
if {$::env(CLASS_WIRES) eq "placement"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
if {$::clock_tree_built} {
    ::port_budgets::update
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc fold {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {_[0-9]+_$} $name {} name
    return $name
}

proc pin_class {pin} {
    if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
        regsub {\[[0-9]+\]$} $name {} name
        regsub {^(in|scan_in|scan_out)[0-9]+_} $name {in*_} name
        return "port $name"
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[regexp {^(fakeram|fakeregfile|cmp_lane)} $master]} {
        set path [get_full_name $inst]
        return "[fold $path] ($master)"
    }
    set parts [split [get_full_name $inst] .]
    set parts [lrange $parts 0 end-1]
    if {[llength $parts] == 0} {
        return "top level"
    }
    return [fold [join [lrange $parts 0 2] .]]
}

proc path_stages {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set stages 0
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || [get_full_name $pin] eq $start} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            incr stages
        }
    }
    return $stages
}

# Slacks of paths come in the session's unit, ps.
set limit $::env(CLASS_SLACK_PS)
set classes [dict create]
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $limit] {
    incr endpoints
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set class "[pin_class $start] -> [pin_class $end]"
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack $path_end]
    }
    lassign [dict get $classes $class] count worst worst_end
    incr count
    if {$slack < $worst} {
        set worst $slack
        set worst_end $path_end
    }
    dict set classes $class [list $count $worst $worst_end]
}

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

set flavors [dict create R 0 L 0 SL 0]
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
        incr logic_cells
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows {}
dict for {class entry} $classes {
    lassign $entry count worst worst_end
    lappend rows [list $worst $count [path_stages $worst_end] $class \
                      [get_full_name [get_property $worst_end startpoint]] \
                      [get_full_name [get_property $worst_end endpoint]]]
}
set rows [lsort -real -index 0 $rows]

set channel [open $::env(CLASS_OUT) w]
puts $channel "# Generated by scripts/path_classes.tcl from $::env(CLASS_DB)."
puts $channel "design        $design"
puts $channel "constraints   $sdc_file"
puts $channel "corner        slow"
puts $channel "wires         $::env(CLASS_WIRES)"
puts $channel "clock_tree    [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $channel [format "worst_ps      %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $channel [format "endpoints     %d up to %s ps" $endpoints $::env(CLASS_SLACK_PS)]
foreach flavor {R L SL} {
    puts $channel [format "cells_%-7s %d (%.1f%%)" $flavor [dict get $flavors $flavor] \
        [expr {100.0 * [dict get $flavors $flavor] / max(1, $logic_cells)}]]
}
puts $channel ""
puts $channel [join {worst_ps endpoints stages class worst_startpoint worst_endpoint} \t]
foreach row $rows {
    lassign $row worst count stages class start end
    puts $channel [join [list [format %.1f $worst] $count $stages $class $start $end] \t]
}
close $channel
puts [format "path_classes: %d classes, %d endpoints, worst %.1f ps" [llength $rows] $endpoints \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
