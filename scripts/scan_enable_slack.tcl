# ============================================================================
# scan_enable_slack.tcl
# Worst scan enable slack by kind of endpoint
# ============================================================================

source build/tech/tech.tcl

# Timer settings of the layout tool, kept with the tool's make include
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}

foreach variable {ENABLE_DB ENABLE_SPEF ENABLE_SDC ENABLE_PARTITION_LIB ENABLE_CORNER ENABLE_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts stderr "scan_enable_slack: $variable is not set"
        exit 1
    }
}
set corner $::env(ENABLE_CORNER)

# ----------------------------------------------------------------------------
# Final layout at one corner
# ----------------------------------------------------------------------------

foreach vt {R L SL} {
    foreach lib $tech(libs,$corner,$vt) {
        read_liberty $lib
    }
}
foreach lib $tech(macro_libs) {
    read_liberty $lib
}
read_liberty $::env(ENABLE_PARTITION_LIB)
read_db $::env(ENABLE_DB)
read_spef $::env(ENABLE_SPEF)
set ::clock_tree_built 1
source flow/port_budgets.tcl
read_sdc $::env(ENABLE_SDC)
::port_budgets::update

# ----------------------------------------------------------------------------
# Endpoints behind scan_en
# ----------------------------------------------------------------------------

# Flops' and clock gates' SE pins, and the lanes' scan_en pins, whose arcs
# stand for the SE pins inside them.
set kinds [dict create flop {} gate {} lane {}]
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob $master {
        SDF*    { dict lappend kinds flop $pin }
        ICG*    { dict lappend kinds gate $pin }
        cmp_*   { dict lappend kinds lane $pin }
        default { error "scan_enable_slack: [get_full_name $pin] of $master is no SE pin" }
    }
}

set channel [open $::env(ENABLE_OUT) w]
puts $channel [join {corner kind endpoints setup_ps hold_ps worst_setup worst_hold} \t]
dict for {kind pins} $kinds {
    if {![llength $pins]} {
        error "scan_enable_slack: no $kind endpoint behind scan_en"
    }
    set row [list $corner $kind [llength $pins]]
    foreach delay {max min} {
        set paths [find_timing_paths -through [get_ports scan_en] -to $pins -path_delay $delay]
        if {![llength $paths]} {
            error "scan_enable_slack: no $delay path to the $kind endpoints"
        }
        set path [lindex $paths 0]
        lappend row [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    }
    puts $channel [join [list {*}[lrange $row 0 2] [lindex $row 3] [lindex $row 5] [lindex $row 4] [lindex $row 6]] \t]
}
close $channel
puts "scan_enable_slack: $corner written to $::env(ENABLE_OUT)"
