# ============================================================================
# common.tcl
# Settings and procedures shared by the layout stages
# ============================================================================

source build/tech/tech.tcl

# Timer settings of the layout tool, kept with the tool's make include
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}

source flow/config/floorplan.tcl
source flow/config/power.tcl
source flow/config/place.tcl
source flow/config/scan.tcl

set design     $::env(DESIGN)
# A release built beside the first one keeps its stages in a folder of its
# own; the level's name, and so its settings, stay the same.
if {[info exists ::env(LEVEL_DIR)]} {
    set level_dir $::env(LEVEL_DIR)
} else {
    set level_dir build/$design
}
set stage_dir  $level_dir/place
set sdc_file   $::env(SDC)

# A release built beside the first one may add settings of its own, which
# the design's settings read again after theirs.
set release_settings {}
if {[regexp "^${design}-(.+)\$" [file tail $level_dir] -> release]} {
    set release_settings flow/config/release-$release.tcl
}
if {[file exists $release_settings]} {
    source $release_settings
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The top reads the lanes from the views in lane_views.
proc read_physical_views {} {
    global tech design lane_views
    read_lef $tech(tech_lef)
    foreach vt {R L SL} {
        read_lef $tech(cell_lef,$vt)
    }
    foreach lef $tech(macro_lefs) {
        read_lef $lef
    }
    if {$design eq "kotare_cmp"} {
        read_lef $lane_views/cmp_lane.lef
    }
}

proc corner_libraries {corner} {
    global tech design lane_views lane_timing_view
    set libraries {}
    foreach vt {R L SL} {
        lappend libraries {*}$tech(libs,$corner,$vt)
    }
    lappend libraries {*}$tech(macro_libs)
    if {$design eq "kotare_cmp"} {
        lappend libraries $lane_views/${lane_timing_view}_$corner.lib
    }
    return $libraries
}

proc read_liberty_corner {corner} {
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# Every stage restarts from the database of the one before it. The DEF copy
# is for tools that cannot read the placer's database.
proc open_stage {stage} {
    global tech design sdc_file stage_dir
    read_liberty_corner SS
    read_db $stage_dir/$stage.odb

    # Messages from the constraints are kept, so the timing stage can fail on
    # a constraint that matches nothing.
    sta::redirect_string_begin
    read_sdc $sdc_file
    set ::sdc_messages [sta::redirect_string_end]
    puts -nonewline $::sdc_messages

    source $tech($design,rc)
    set_dont_use $tech(dont_use)
    set_routing_layers \
        -signal [join $tech($design,signal_layers) -] \
        -clock  [join $tech($design,clock_layers) -]
}

proc save_stage {stage} {
    global stage_dir
    write_db  $stage_dir/$stage.odb
    write_def $stage_dir/$stage.def
}

# Ties every cell's supply pins to the grid, including cells added later.
proc connect_supplies {} {
    global power_net ground_net
    add_global_connection -net $power_net  -pin_pattern "^${power_net}\$"  -power
    add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$" -ground
    global_connect
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Macro origins stay on the M4 track pitch, so their side pins meet tracks.
proc snap_down {value} {
    return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

proc snap_up {value} {
    return [expr {ceil($value / 0.048 - 1e-6) * 0.048}]
}

# Instances of one master, in name order, so index N is the Nth copy.
proc macros_of {master} {
    set by_name [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set by_name [$inst getName] $inst
        }
    }
    set found {}
    foreach name [lsort -dictionary [dict keys $by_name]] {
        lappend found [dict get $by_name $name]
    }
    return $found
}

# Ports in the order of the patterns. A pattern with * matches by glob and
# its bits come in index order, any other names one port exactly.
proc ordered_ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        lappend names [$bterm getName]
    }
    set ordered {}
    foreach pattern $patterns {
        if {[string first * $pattern] < 0} {
            if {$pattern in $names} {
                lappend ordered $pattern
            }
            continue
        }
        lappend ordered {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_location {side offset} {
    set die [[ord::get_db_block] getDieArea]
    switch $side {
        south { return [list $offset [microns [$die yMin]]] }
        north { return [list $offset [microns [$die yMax]]] }
        west  { return [list [microns [$die xMin]] $offset] }
        east  { return [list [microns [$die xMax]] $offset] }
    }
    error "unknown die edge $side"
}

# Spreads the ports evenly between two offsets along one edge.
proc place_pin_group {side layer from to patterns} {
    suppress_message PPL 70
    set ports [ordered_ports $patterns]
    set count [llength $ports]
    if {$count == 0} {
        error "no port matches $patterns"
    }
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set offset [expr {$from + ($index + 0.5) * $step}]
        place_pin -pin_name $port -layer $layer -location [edge_location $side $offset] \
            -force_to_die_boundary
        incr index
    }
    return $ports
}

proc check_all_pins_placed {} {
    set loose {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend loose [$bterm getName]
        }
    }
    if {[llength $loose] > 0} {
        error "ports without a pin group: [lrange $loose 0 19]"
    }
}
