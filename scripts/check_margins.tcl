# ============================================================================
# check_margins.tcl
# Setup margin by stage at the slow corner
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]
start_check check-margins scripts/check_margins.tcl

set level_dir [setting MARGIN_DIR]

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

# Each stage gives its worst setup slack at SS in one line of its report. A
# report older than the content stamp of the database that its stage started
# from belongs to an earlier layout, and is refused. The stamp changes only
# with the content, so a database that make writes again from the same
# inputs keeps its reports.
set stages [list \
    placement    place/reports/timing.rpt  worst_ps        place/8_placed.sha [setting MARGIN_PLACE_PS] \
    "clock tree" cts/reports/1_cts.rpt     setup_wns_ss_ps place/8_placed.sha [setting MARGIN_CTS_PS] \
    "global route" route/reports/2_global.rpt setup_wns_ss_ps cts/1_cts.sha  [setting MARGIN_ROUTE_PS]]

set rows {}
foreach {stage report key start limit} $stages {
    set report [file join $level_dir $report]
    set start  [file join $level_dir $start]
    if {![file readable $report]} {
        fail "$stage: cannot read $report"
        lappend rows [list $stage $report missing $limit FAIL]
        continue
    }
    set text [read_file $report]
    if {$key eq "worst_ps" && ![regexp -line {^corner\s+slow\s*$} $text]} {
        fail "$stage: $report is not at the slow corner"
    }
    if {![regexp -line "^$key\\s+(\\S+)\\s*\$" $text -> slack] || ![string is double -strict $slack]} {
        fail "$stage: $report has no figure $key"
        lappend rows [list $stage $report missing $limit FAIL]
        continue
    }
    if {![file exists $start]} {
        fail "$stage: cannot find $start, which the report must postdate"
    } elseif {[file mtime $report] < [file mtime $start]} {
        fail "$stage: $report is older than $start"
    }
    set result pass
    if {$slack < $limit} {
        set result FAIL
        fail [format "%s: setup margin %.1f ps, target %s ps" $stage $slack $limit]
    }
    lappend rows [list $stage $report [format %.1f $slack] $limit $result]
}

add_table "Worst setup slack at SS after each stage, against the stage margin." \
    {Stage Report "Slack ps" "Target ps" Result} $rows
finish_check
