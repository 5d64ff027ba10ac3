# ============================================================================
# eco_break.tcl
# Routed copy with one setup and one hold miss
# ============================================================================

source flow/common.tcl
source flow/config/$design.tcl
source flow/stages.tcl

foreach variable {BREAK_DIR BREAK_SETUP_PS BREAK_HOLD_PS} {
    if {![info exists ::env($variable)]} {
        puts stderr "eco_break: $variable is not set"
        exit 1
    }
}
set break_dir $::env(BREAK_DIR)
file mkdir $break_dir/reports

set ::clock_tree_built 1
open_corner_stage build/$design/route 3_detail
set block [ord::get_db_block]

extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $break_dir/original.spef
foreach corner $timing_corners {
    read_spef -corner $corner $break_dir/original.spef
}

# ----------------------------------------------------------------------------
# Weaker cells
# ----------------------------------------------------------------------------

# Masters by function, as the part of the name before the drive strength.
set family_masters [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^([A-Z0-9]+?)x[0-9p]+[A-Za-z]*_ASAP7_75t_(?:R|L|SL)$} [$master getName] -> family]} {
            dict lappend family_masters $family $master
        }
    }
}

proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        lappend names [$mterm getName]
    }
    return [lsort $names]
}

# The smallest RVT master of the same function and pins that fits the
# cell's sites and is free for repair to use.
proc weakest_master {inst} {
    global family_masters tech
    set master [$inst getMaster]
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+[A-Za-z]*_ASAP7_75t_} [$master getName] -> family]} {
        return ""
    }
    set weakest ""
    foreach candidate [dict get $family_masters $family] {
        set name [$candidate getName]
        if {![string match *_R $name] || $name in $tech(dont_use)
            || [$candidate getWidth] > [$master getWidth]
            || [pin_names $candidate] ne [pin_names $master]} {
            continue
        }
        if {$weakest eq "" || [$candidate getWidth] < [$weakest getWidth]} {
            set weakest $candidate
        }
    }
    if {$weakest ne "" && [$weakest getName] eq [$master getName]} {
        return ""
    }
    return $weakest
}

# ----------------------------------------------------------------------------
# Setup break
# ----------------------------------------------------------------------------

# Cells along the worst setup path at SS are swapped, from its start, until
# the path misses by the target.
set path           [lindex [find_timing_paths -path_delay max -corner SS -group_path_count 1] 0]
set setup_endpoint [get_full_name [get_property $path endpoint]]
set slack          [get_property $path slack]
puts [format "eco_break: worst setup path to %s, %.1f ps" $setup_endpoint $slack]

global_route -start_incremental
set swapped {}
set touched_nets {}
foreach point [lrange [get_property $path points] 1 end] {
    if {$slack <= $::env(BREAK_SETUP_PS)} {
        break
    }
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set weaker [weakest_master $inst]
    if {$weaker eq ""} {
        continue
    }
    set old [[$inst getMaster] getName]
    $inst swapMaster $weaker
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
    set slack [get_property [lindex [find_timing_paths -to $setup_endpoint -path_delay max -corner SS] 0] slack]
    lappend swapped [$inst getName] $old [$weaker getName] $slack
    puts [format "eco_break: %s %s to %s, setup %.1f ps" [$inst getName] $old [$weaker getName] $slack]
}
if {$slack > $::env(BREAK_SETUP_PS)} {
    puts stderr [format "eco_break: the setup path still has %.1f ps after every swap" $slack]
    exit 1
}

# ----------------------------------------------------------------------------
# Hold break
# ----------------------------------------------------------------------------

# The worst hold path at FF through a hold buffer from an RVT register loses
# the buffer, whose loads move to its input net. Its other cells then take
# the SLVT flavor, from the launching register on, until the path misses by
# the target. The scan registers are on the don't-use list only to keep
# repair off them.
set hold_endpoint ""
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 500 -endpoint_path_count 1] {
    set buffers {}
    set faster {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set master [[$inst getMaster] getName]
        if {$master in $tech(hold_cells)} {
            if {[llength [[[$inst findITerm Y] getNet] getBTerms]] == 0} {
                lappend buffers $inst
            }
        } elseif {[regsub {_(R|L)$} $master _SL slvt] && [[ord::get_db] findMaster $slvt] ne "NULL"} {
            lappend faster $inst $slvt
        }
    }
    if {[llength $buffers] > 0 && [llength $faster] > 0
        && [string match *_R [[[lindex $faster 0] getMaster] getName]]} {
        set hold_endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        break
    }
}
if {$hold_endpoint eq ""} {
    puts stderr "eco_break: no hold path at FF from an RVT register has a hold buffer"
    exit 1
}
puts [format "eco_break: hold path to %s, %.1f ps" $hold_endpoint $slack]

proc hold_slack {endpoint} {
    return [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -corner FF] 0] slack]
}

set hold_changes {}
foreach inst $buffers {
    set name        [$inst getName]
    set master      [[$inst getMaster] getName]
    set input_net   [[$inst findITerm A] getNet]
    set output_net  [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend touched_nets [$input_net getName]
    set slack [hold_slack $hold_endpoint]
    lappend hold_changes $name $master removed $slack
    puts [format "eco_break: %s %s removed, hold %.1f ps" $name $master $slack]
}
foreach {inst slvt} $faster {
    if {$slack <= $::env(BREAK_HOLD_PS)} {
        break
    }
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $slvt]
    set slack [hold_slack $hold_endpoint]
    lappend hold_changes [$inst getName] $old $slvt $slack
    puts [format "eco_break: %s %s to %s, hold %.1f ps" [$inst getName] $old $slvt $slack]
}
if {$slack > $::env(BREAK_HOLD_PS)} {
    puts stderr [format "eco_break: the hold path still has %.1f ps" $slack]
    exit 1
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The nets of the swapped and removed cells are routed again.
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -or_seed $route_seed -output_drc $break_dir/reports/route_drc.rpt -verbose 1

set channel [open $break_dir/reports/break.rpt w]
puts $channel "# Generated by scripts/eco_break.tcl."
puts $channel "setup endpoint $setup_endpoint"
puts $channel [format "%-40s %-24s %-24s %s" cell before after setup_ps]
foreach {name old new slack} $swapped {
    puts $channel [format "%-40s %-24s %-24s %.1f" $name $old $new $slack]
}
puts $channel "hold endpoint $hold_endpoint"
puts $channel [format "%-40s %-24s %-24s %s" cell before after hold_ps]
foreach {name old new slack} $hold_changes {
    puts $channel [format "%-40s %-24s %-24s %.1f" $name $old $new $slack]
}
close $channel

save_corner_stage $break_dir 3_detail
