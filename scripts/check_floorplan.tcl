# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets held against a placed DEF
# ============================================================================

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Any miss, and any input that cannot be read, ends with exit status 1.
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc pass {message} {
    puts "ok    $message"
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "check_floorplan: $failures failed"
        exit 1
    }
    puts "check_floorplan: all passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach variable {CHECK_DESIGN CHECK_DEF} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
        finish
    }
}
set design   $::env(CHECK_DESIGN)
set def_file $::env(CHECK_DEF)
set settings flow/config
if {[info exists ::env(CHECK_SETTINGS)]} {
    set settings $::env(CHECK_SETTINGS)
}
set tech_file   build/tech/tech.tcl
set limits_file signoff/$design.limits.toml
if {[info exists ::env(CHECK_LIMITS)]} {
    set limits_file $::env(CHECK_LIMITS)
}
foreach file [list $def_file $tech_file $limits_file $settings/floorplan.tcl \
                  $settings/power.tcl $settings/place.tcl $settings/scan.tcl] {
    if {![file readable $file]} {
        fail "cannot read $file"
        finish
    }
}

source $tech_file
foreach part {floorplan power place scan} {
    source $settings/$part.tcl
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $tech(tech_lef)
foreach vt {R L SL} {
    read_lef $tech(cell_lef,$vt)
}
foreach lef $tech(macro_lefs) {
    read_lef $lef
}
# The top is placed on the lane views that the settings name, or on those
# of a later release of the lane in CHECK_LANE_VIEWS.
if {[info exists ::env(CHECK_LANE_VIEWS)]} {
    set lane_views $::env(CHECK_LANE_VIEWS)
}
if {$design eq "kotare_cmp"} {
    read_lef $lane_views/cmp_lane.lef
}
if {[catch {read_def $def_file} message]} {
    fail "cannot read $def_file: $message"
    finish
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc layer_number {name} {
    return [string range $name 1 end]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}

proc instances_of {master} {
    global macros
    set by_name [dict create]
    foreach inst $macros {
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

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as the routed target counts it.
if {$design eq "cmp_lane"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set placed   [expr {100.0 * $used / $core_area}]
    set expected [expr {$placed + $lane_growth_after_placement}]
    set low      [expr {$lane_routed_utilization - $lane_utilization_tolerance}]
    set high     [expr {$lane_routed_utilization + $lane_utilization_tolerance}]
    set text [format "utilization %.1f%% placed, %.1f%% expected routed, target %.1f%% within %.1f" \
        $placed $expected $lane_routed_utilization $lane_utilization_tolerance]
    if {$expected < $low || $expected > $high} {
        fail $text
    } else {
        pass $text
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

if {$design eq "cmp_lane"} {
    set keepout_x [ord::microns_to_dbu $lane_keepout_x]
    set keepout_y [ord::microns_to_dbu $lane_keepout_y]
} else {
    set keepout_x [ord::microns_to_dbu $top_keepout_x]
    set keepout_y [ord::microns_to_dbu $top_keepout_y]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [$macro getBBox]
        if {[$box xMax] > [$halo xMin] - $keepout_x && [$box xMin] < [$halo xMax] + $keepout_x &&
            [$box yMax] > [$halo yMin] - $keepout_y && [$box yMin] < [$halo yMax] + $keepout_y} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
if {[llength $intruders] > 0} {
    fail "[llength $intruders] cells inside macro keep-outs, first [lindex $intruders 0]"
} else {
    pass "no cell inside the keep-outs of [llength $macros] macros"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        lappend names [$bterm getName]
    }
    set found {}
    foreach pattern $patterns {
        if {[string first * $pattern] < 0} {
            if {$pattern in $names} {
                lappend found $pattern
            }
        } else {
            lappend found {*}[lsearch -all -inline -glob $names $pattern]
        }
    }
    return $found
}

proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

if {$design eq "cmp_lane"} {
    set groups {}
    foreach {side layer from to patterns} $lane_pin_groups {
        lappend groups [list $side $layer $from $to $patterns]
    }
} else {
    set groups {}
    foreach {side layer index patterns} $top_follow_groups {
        lappend groups [list $side $layer $lane_x($index) [expr {$lane_x($index) + $lane_width}] $patterns]
    }
    foreach {side layer from to patterns} $top_pin_groups {
        lappend groups [list $side $layer $from $to $patterns]
    }
    # A group of a later release's ports stands only where the netlist has
    # one of them.
    foreach {side layer from to patterns} $top_added_pin_groups {
        if {[llength [port_names $patterns]] > 0} {
            lappend groups [list $side $layer $from $to $patterns]
        }
    }
}

set grouped {}
set misplaced {}
foreach group $groups {
    lassign $group side layer from to patterns
    set ports [port_names $patterns]
    if {[llength $ports] == 0} {
        fail "pin group $patterns matches no port"
    }
    foreach port $ports {
        lappend grouped $port
        set bterm [$block findBTerm $port]
        set box [$bterm getBBox]
        if {$side in {south north}} {
            set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        } else {
            set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[pin_side $bterm] ne $side || [pin_layer $bterm] ne $layer ||
            $along < $from - 0.5 || $along > $to + 0.5} {
            lappend misplaced "$port ([pin_side $bterm] [pin_layer $bterm] at $along)"
        }
    }
}
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $grouped} {
        lappend loose [$bterm getName]
    }
}
if {[llength $misplaced] > 0} {
    fail "[llength $misplaced] pins off their side or range, first [lindex $misplaced 0]"
} else {
    pass "[llength $grouped] pins on their sides, layers and ranges"
}
if {[llength $loose] > 0} {
    fail "[llength $loose] ports in no pin group, first [lindex $loose 0]"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

proc expect_macro {inst orient edge value} {
    set box [$inst getBBox]
    switch $edge {
        west  { set actual [um [$box xMin]] }
        east  { set actual [um [$box xMax]] }
        south { set actual [um [$box yMin]] }
    }
    if {[$inst getOrient] ne $orient || abs($actual - $value) > 0.05} {
        fail "[$inst getName] is [$inst getOrient] with its $edge edge at $actual, expected $orient at $value"
        return 0
    }
    return 1
}

set placed_right 0
if {$design eq "cmp_lane"} {
    set reference [instances_of $lane_reference_master]
    set staging   [instances_of $lane_staging_master]
    if {[llength $reference] != 2 || [llength $staging] != 2} {
        fail "expected 2 reference and 2 staging memories"
    }
    foreach inst $reference {
        incr placed_right [expect_macro $inst $lane_reference_orient west [um [$core xMin]]]
    }
    foreach inst $staging {
        incr placed_right [expect_macro $inst $lane_staging_orient east [um [$core xMax]]]
    }
} else {
    set lanes [instances_of $top_lane_master]
    set banks [instances_of $top_bank_master]
    if {[llength $lanes] != 4 || [llength $banks] != 8} {
        fail "expected 4 lanes and 8 banks"
    }
    set index 0
    foreach inst $lanes {
        incr placed_right [expect_macro $inst $lane_orient($index) west $lane_x($index)]
        incr index
    }
    set index 0
    foreach inst $banks {
        lassign [lrange $top_bank_columns [expr {($index / 2) * 2}] end] offset orient
        incr placed_right [expect_macro $inst $orient west [expr {$top_region_x + $offset}]]
        incr index
    }
}
if {$placed_right == [llength $macros]} {
    pass "$placed_right macros at their planned edge and orientation"
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

if {$design eq "kotare_cmp"} {
    if {$top_channel > $top_channel_max} {
        fail "settings give a $top_channel um channel, over $top_channel_max um"
    }
    set lanes [instances_of $top_lane_master]
    foreach {west east} {0 1 2 3} {
        set gap [um [expr {[[[lindex $lanes $east] getBBox] xMin] - [[[lindex $lanes $west] getBBox] xMax]}]]
        set text [format "channel between lanes %d and %d is %.3f um" $west $east $gap]
        if {$gap > $top_channel_max || $gap < 0} {
            fail "$text, limit $top_channel_max"
        } else {
            pass $text
        }
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set limits [read [open $limits_file]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M\d)"} $limits -> top_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(M\d)"} $limits -> supply_layer]} {
    fail "no \[routing\] layers in $limits_file"
    finish
}
if {$design eq "cmp_lane"} {
    set power_pins $lane_pin_layer
} else {
    set power_pins $top_pin_layer
}
set layer_problems {}
foreach kind {signal_layers clock_layers} {
    set highest [lindex $tech($design,$kind) end]
    if {[layer_number $highest] > [layer_number $top_layer]} {
        lappend layer_problems "$kind reach $highest"
    }
}
if {$tech($design,supply_top_layer) ne $supply_layer} {
    lappend layer_problems "technology supply layer $tech($design,supply_top_layer)"
}
if {$power_pins ne $supply_layer} {
    lappend layer_problems "grid pins on $power_pins"
}
foreach group $groups {
    if {[layer_number [lindex $group 1]] > [layer_number $top_layer]} {
        lappend layer_problems "pins on [lindex $group 1]"
    }
}
foreach bterm [$block getBTerms] {
    set layer [pin_layer $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
            lappend layer_problems "supply pin [$bterm getName] on $layer"
        }
    } elseif {$layer eq "none" || [layer_number $layer] > [layer_number $top_layer]} {
        lappend layer_problems "pin [$bterm getName] on $layer"
    }
}
if {[llength $layer_problems] > 0} {
    fail "routing layers against $top_layer and supply $supply_layer: [lrange $layer_problems 0 3]"
} else {
    pass "signals up to $top_layer and supply pins on $supply_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Walks back from a net through repair buffers to the port or cell pin that
# drives it.
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set sync_pattern [format {[./]%s(\[|\$|$)} $sync_first_stage]

# Follows one chain backwards from its scan output to its scan input.
proc trace_chain {number} {
    set block [ord::get_db_block]
    set out [$block findBTerm "scan_out\[$number\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return [list error "no scan_out\[$number\]"]
    }
    set flops {}
    set lane ""
    set source [source_of [$out getNet]]
    while {1} {
        if {$source eq ""} {
            return [list error "broken after [llength $flops] flops"]
        }
        if {[string match *dbBTerm* $source]} {
            if {[$source getName] ne "scan_in\[$number\]"} {
                return [list error "starts at [$source getName]"]
            }
            return [list ok [lreverse $flops] $lane]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set pin [[$source getMTerm] getName]
            set lane [$inst getName]
            set source [source_of [[$inst findITerm [string map {scan_out scan_in} $pin]] getNet]]
            continue
        }
        if {![string match SDF* $master] || [[$source getMTerm] getName] ne "QN"} {
            return [list error "passes [$inst getName] ($master)"]
        }
        if {$inst in $flops} {
            return [list error "loops at [$inst getName]"]
        }
        lappend flops $inst
        set source [source_of [[$inst findITerm SI] getNet]]
    }
}

if {$design eq "cmp_lane"} {
    set expected_chains {}
    for {set number 0} {$number < $lane_chain_count} {incr number} {
        dict set expected_chains $number $lane_chain_clock
    }
    set balanced_sets [list [dict keys $expected_chains]]
} else {
    set expected_chains {}
    for {set number 0} {$number < 4 * $top_lane_chain_count} {incr number} {
        dict set expected_chains $number lane
    }
    # Every scan port that no lane and not the AHB domain owns holds a core
    # chain, as the stitch reads them.
    set top_core_chains {}
    foreach name [port_names {scan_in*}] {
        if {[regexp {^scan_in\[([0-9]+)\]$} $name -> number] &&
            $number >= 4 * $top_lane_chain_count && $number ni $top_bus_chains} {
            lappend top_core_chains $number
        }
    }
    set top_core_chains [lsort -integer $top_core_chains]
    if {[llength $top_core_chains] == 0} {
        fail "no core-domain scan port"
    }
    foreach number $top_core_chains {
        dict set expected_chains $number $top_core_clock
    }
    foreach number $top_bus_chains {
        dict set expected_chains $number $top_bus_clock
    }
    set balanced_sets [list $top_core_chains]
}

set scan_ports [llength [port_names {scan_in*}]]
if {$scan_ports != [dict size $expected_chains]} {
    fail "$scan_ports scan inputs, expected [dict size $expected_chains] chains"
}

set chained {}
set lengths [dict create]
dict for {number clock} $expected_chains {
    lassign [trace_chain $number] status flops lane
    if {$status ne "ok"} {
        fail "chain $number: $flops"
        continue
    }
    dict set lengths $number [llength $flops]
    if {$clock eq "lane"} {
        set expected_lane [lindex [instances_of $top_lane_master] [expr {$number / $top_lane_chain_count}]]
        if {$lane ne [$expected_lane getName] || [llength $flops] > 0} {
            fail "chain $number passes '$lane' and [llength $flops] top flops, expected [$expected_lane getName] alone"
        }
        continue
    }
    if {[llength $flops] == 0} {
        fail "chain $number is empty"
        continue
    }
    set clocks {}
    foreach flop $flops {
        lappend chained [$flop getName]
        set root [clock_root $flop]
        if {$root ni $clocks} {
            lappend clocks $root
        }
    }
    if {$clocks ne [list $clock]} {
        fail "chain $number is clocked by [join $clocks {, }], expected $clock alone"
    }
    if {[regexp $sync_pattern [string map {\\ {}} [[lindex $flops end] getName]]]} {
        fail "chain $number ends on synchronizer stage [[lindex $flops end] getName]"
    }
}

foreach numbers $balanced_sets {
    set counts {}
    foreach number $numbers {
        if {[dict exists $lengths $number]} {
            lappend counts [dict get $lengths $number]
        }
    }
    if {[llength $counts] > 0 && [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        fail "chains $numbers are unbalanced: $counts"
    }
}

set plain {}
set unchained {}
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDF* $master] && [string match $spare_prefix* [$inst getName]]} {
        incr spares
    } elseif {[string match SDF* $master] && [$inst getName] ni $chained} {
        lappend unchained [$inst getName]
    }
}
if {[llength $plain] > 0} {
    fail "[llength $plain] flops without scan, first [lindex $plain 0]"
}
if {[llength $unchained] > 0} {
    fail "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}
pass "[dict size $lengths] chains traced, lengths [dict values $lengths]"
if {$spares > 0} {
    pass "$spares spare scan flops left out by name"
}

# scan_en must reach every scan flop through a buffer tree.
set enable_nets {}
set wide {}
set unreached 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set source [source_of [[$inst findITerm SE] getNet]]
    if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne $scan_enable_port} {
        incr unreached
    }
}
set net [[$block findBTerm $scan_enable_port] getNet]
set pending [list $net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$sinks > $scan_enable_fanout} {
        lappend wide "[$net getName] ($sinks)"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
if {$unreached > 0} {
    fail "$unreached scan flops whose SE is not driven from $scan_enable_port"
}
if {[llength $wide] > 0} {
    fail "scan enable tree has nets over $scan_enable_fanout loads: [lrange $wide 0 3]"
} else {
    pass "scan enable reaches every scan flop, no net over $scan_enable_fanout loads"
}

finish
