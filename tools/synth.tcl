# ============================================================================
# synth.tcl
# gatesyn synthesis of one level
# ============================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: gatesyn tools/synth.tcl LEVEL FILE_LIST OUT_DIR"
    exit 2
}
lassign $argv level file_list out_dir

foreach name {SYNTH_VT SYNTH_THREADS SYNTH_EFFORT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "synth: $name is not set"
        exit 2
    }
}

source build/tech/tech.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units, so standard cells (ps, fF) come before
# the macros (ns, pF).
foreach flavor $env(SYNTH_VT) {
    read_liberty {*}$tech(libs,SS,$flavor)
}
read_liberty {*}$tech(macro_libs)

# The top takes the lane from its timing view once the lane has one, and
# from its RTL ports as a black box until then.
set lane_view ""
if {$level eq "kotare_cmp" && [info exists env(LANE_LIB)] && $env(LANE_LIB) ne ""} {
    set lane_view $env(LANE_LIB)
    read_liberty $lane_view
}

read_lef $tech(tech_lef)
foreach flavor $env(SYNTH_VT) {
    read_lef $tech(cell_lef,$flavor)
}
read_lef {*}$tech(macro_lefs)
source $tech($level,rc)

set barred {}
foreach cell $tech(dont_use) {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor] && $flavor in $env(SYNTH_VT)} {
        lappend barred $cell
    }
}
set_dont_use $barred
set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the RTL check at
# sign-off and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set channel [open $file_list r]
set sources [split [string trim [read $channel]] \n]
close $channel

if {$level eq "kotare_cmp"} {
    set_reset_inputs {rst_n hresetn}
    read_rtl -top $level -blackbox cmp_lane {*}$sources
} else {
    set_reset_inputs rst_n
    read_rtl -top $level {*}$sources
}

# A later release of a level may name its own constraints in SYNTH_SDC.
set sdc constraints/$level.func.sdc
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
    set sdc $env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the depth of
# the tree is not charged to port paths here. A zero latency does that and
# still counts the tree behind clock gates.
set_clock_latency 0 [all_clocks]

# Clock gates are instantiated in the RTL, as u_icg in their wrapper, and
# stay as placed, also where their enable is constant.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$level.v
report_results                           > $out_dir/results.rpt
report_cell_usage                        > $out_dir/cell_usage.rpt
report_estimate -path_count 4            > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/checks.rpt

# ----------------------------------------------------------------------------
# Cell report
# ----------------------------------------------------------------------------

array set flavor_count {R 0 L 0 SL 0 none 0}
set cell_count 0
set flop_count 0
set gate_count 0
set macro_count 0
set partition_count 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cell_count
    if {$master eq "cmp_lane"} {
        incr partition_count
        continue
    }
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    set area [expr {$area + $cell_area}]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flop_count
    } elseif {[regexp {^ICG} $master]} {
        incr gate_count
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        incr flavor_count($flavor)
    } else {
        incr flavor_count(none)
    }
}
set logic_count [expr {$cell_count - $macro_count - $partition_count}]
set slvt_share [expr {$logic_count ? double($flavor_count(SL)) / $logic_count : 0.0}]

set channel [open $out_dir/cells.rpt w]
puts $channel [format "%-24s %s" level $level]
puts $channel [format "%-24s %s" libraries "SS, flavors $env(SYNTH_VT)"]
puts $channel [format "%-24s %s" lane_view [expr {$lane_view eq "" ? "none" : $lane_view}]]
puts $channel [format "%-24s %d" cells $cell_count]
puts $channel [format "%-24s %d" standard_cells $logic_count]
puts $channel [format "%-24s %d" macros $macro_count]
puts $channel [format "%-24s %d" partitions $partition_count]
puts $channel [format "%-24s %d" flops $flop_count]
puts $channel [format "%-24s %d" clock_gates $gate_count]
puts $channel [format "%-24s %.3f" cell_area_um2 $area]
puts $channel [format "%-24s %.3f" macro_area_um2 $macro_area]
foreach flavor {R L SL} {
    puts $channel [format "%-24s %d" cells_$flavor $flavor_count($flavor)]
}
puts $channel [format "%-24s %.4f" slvt_share $slvt_share]
puts $channel [format "%-24s %.2f" slvt_cap $tech(slvt_cap)]
close $channel

if {$slvt_share > $tech(slvt_cap)} {
    puts stderr [format "synth: SLVT share %.3f is over the cap of %.2f" $slvt_share $tech(slvt_cap)]
    exit 1
}
