# ============================================================================
# eco_picture.tcl
# PNG of the cells an ECO added, or of named cells
# ============================================================================

source build/tech/tech.tcl
source flow/config/floorplan.tcl

read_lef $tech(tech_lef)
foreach vt {R L SL} {
    read_lef $tech(cell_lef,$vt)
}
foreach lef $tech(macro_lefs) {
    read_lef $lef
}
read_lef $lane_views/cmp_lane.lef
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Cells of the base layout
# ----------------------------------------------------------------------------

# With PICTURE_KEEP, the cells whose names match one of its patterns stand
# alone instead.
set base [dict create]
set keep {}
if {[info exists ::env(PICTURE_KEEP)]} {
    set keep $::env(PICTURE_KEEP)
} else {
    set channel [open $::env(PICTURE_BASE_DEF)]
    set in_components 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set in_components 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            dict set base $name 1
        }
    }
    close $channel
    if {[dict size $base] == 0} {
        puts stderr "eco_picture: no components in $::env(PICTURE_BASE_DEF)"
        exit 1
    }
}

# Standard cells of the base, fill and every signal wire go, so that the new cells
# stand alone among the lanes and the banks.
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set other [expr {$keep ne {}}]
    foreach pattern $keep {
        if {[string match $pattern [$inst getName]]} {
            set other 0
        }
    }
    if {$other || [dict exists $base [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    } else {
        incr added
    }
}
# PICTURE_NETS names nets whose wires stay, such as those of a metal change.
set nets {}
if {[info exists ::env(PICTURE_NETS)]} {
    set nets $::env(PICTURE_NETS)
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set shown 0
    foreach pattern $nets {
        if {[string match $pattern [$net getName]]} {
            set shown 1
        }
    }
    if {!$shown} {
        odb::dbWire_destroy $wire
    }
}
if {$added == 0} {
    puts stderr "eco_picture: no cell to draw"
    exit 1
}
puts "eco_picture: $added cells drawn"

# PICTURE_AREA (x0 y0 x1 y1 in um) draws a part of the die alone.
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}

gui::set_display_controls "Instances/StdCells/*" visible true
save_image -width $::env(PICTURE_WIDTH) {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)]} {
    puts stderr "eco_picture: no picture was written"
    exit 1
}
