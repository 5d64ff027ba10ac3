# ============================================================================
# estimate_layers.tcl
# Global-route estimate split by routing layer
# ============================================================================

source build/tech/tech.tcl

# Timer settings of the layout tool, kept with the tool's make include
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}

source [file join [file dirname [info script]] check_common.tcl]

foreach variable {LAYER_LEVEL LAYER_DB LAYER_SDC LAYER_TABLE LAYER_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts stderr "estimate_layers: $variable is not set"
        exit 1
    }
}
set level $::env(LAYER_LEVEL)
set out_dir $::env(LAYER_OUT)

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------

foreach vt {R L SL} {
    foreach lib $tech(libs,SS,$vt) {
        read_liberty $lib
    }
}
foreach lib $tech(macro_libs) {
    read_liberty $lib
}
if {[info exists ::env(LAYER_PARTITION_LIB)] && $::env(LAYER_PARTITION_LIB) ne ""} {
    read_liberty $::env(LAYER_PARTITION_LIB)
}
read_db $::env(LAYER_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYER_SDC)
set_routing_layers \
    -signal [join $tech($level,signal_layers) -] \
    -clock  [join $tech($level,clock_layers) -]

# ----------------------------------------------------------------------------
# One estimate a layer
# ----------------------------------------------------------------------------

# The estimate is linear in each layer's values. With 1 kohm and 1 fF a
# micron on one signal layer and nothing elsewhere, each net's resistance
# (ohm / 1000) and capacitance (fF) in that layer's SPEF are the microns that
# the estimate prices on the layer, pin stubs included. The rest file holds
# what the other rows of the table add at their own values: vias, and pin
# stubs on layers outside the signal range.
set rows {}
foreach line [split [read_file $::env(LAYER_TABLE)] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [lmap field [split $line ,] {string trim $field}] layer kind resistance capacitance
    if {$layer ne "layer"} {
        lappend rows [list $layer $kind $resistance $capacitance]
    }
}

set routing_layers {}
foreach row $rows {
    if {[lindex $row 1] ne "cut"} {
        lappend routing_layers [lindex $row 0]
    }
}
lassign $tech($level,signal_layers) lowest highest
set signal_layers [lrange $routing_layers [lsearch $routing_layers $lowest] [lsearch $routing_layers $highest]]

# Sets every row to zero, or to the table's values outside the signal layers.
proc set_rows {mode} {
    global rows signal_layers
    foreach row $rows {
        lassign $row layer kind resistance capacitance
        if {$mode eq "zero" || $layer in $signal_layers} {
            set resistance 0
            set capacitance 0
        }
        if {$kind eq "cut"} {
            set_layer_rc -via $layer -resistance $resistance
        } elseif {$capacitance eq ""} {
            set_layer_rc -layer $layer -resistance $resistance
        } else {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
    }
}

file mkdir $out_dir
foreach layer $signal_layers {
    set_rows zero
    set_layer_rc -layer $layer -resistance 1 -capacitance 1
    estimate_parasitics -global_routing -spef_file $out_dir/$layer.spef
}

set_rows rest
estimate_parasitics -global_routing -spef_file $out_dir/rest.spef

puts "estimate_layers: $level written to $out_dir"
