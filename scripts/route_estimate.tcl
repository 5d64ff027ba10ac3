# ============================================================================
# route_estimate.tcl
# Global-route guides and estimated parasitics of a level
# ============================================================================

source build/tech/tech.tcl

# Timer settings of the layout tool, kept with the tool's make include
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}

foreach variable {GUIDE_LEVEL GUIDE_DB GUIDE_SDC GUIDE_RC GUIDE_OUT GUIDE_SPEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts stderr "route_estimate: $variable is not set"
        exit 1
    }
}
set level $::env(GUIDE_LEVEL)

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
if {[info exists ::env(GUIDE_PARTITION_LIB)] && $::env(GUIDE_PARTITION_LIB) ne ""} {
    read_liberty $::env(GUIDE_PARTITION_LIB)
}
read_db $::env(GUIDE_DB)
set ::clock_tree_built 1
read_sdc $::env(GUIDE_SDC)

# ----------------------------------------------------------------------------
# Guides and estimate
# ----------------------------------------------------------------------------

file mkdir [file dirname $::env(GUIDE_OUT)]
write_guides $::env(GUIDE_OUT)

source $::env(GUIDE_RC)
set_routing_layers \
    -signal [join $tech($level,signal_layers) -] \
    -clock  [join $tech($level,clock_layers) -]
estimate_parasitics -global_routing -spef_file $::env(GUIDE_SPEF)
puts "route_estimate: $level guides in $::env(GUIDE_OUT), estimate in $::env(GUIDE_SPEF)"
