# ============================================================================
# port_budgets.tcl
# Port budgets in numeric form for layout sessions
# ============================================================================

# After the tree, the constraints give each port budget against the clock
# pin of a register near the mean arrival (-reference_pin). Sign-off prices
# it from that pin's late arrival for -max and its early arrival for -min,
# with no clock reconvergence credit. The layout tool takes the pin's early
# arrival with credit, and chooses the pin before parasitics are known, so
# the top's page outputs read about 30 ps short of sign-off and the flow
# repaired them for nothing. Layout sessions therefore source this file
# ahead of the constraints. Each referenced budget is set against the clock
# alone, moved by the registers' mean late (for -max) or early (for -min)
# arrival, and update is called again once parasitics are estimated. The
# committed constraints that sign-off reads are unchanged.

namespace eval ::port_budgets {
    variable budgets    [dict create]
    variable means      [dict create]
    variable references [dict create]
}

# Mean early and late arrival of the clock's rising edge at its registers,
# in the session's time unit. Early is the least over the loaded corners and
# late the greatest. Macros and clock gates are no sinks of the tree.
proc ::port_budgets::mean_arrival {clock} {
    set head "($clock ^) r "
    set early {}
    set late  {}
    foreach scene [sta::scenes] {
        set low  0.0
        set high 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro]} {
                continue
            }
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {1 in [lmap output $outputs { sta::is_clock $output }]} {
                continue
            }
            with_output_to_variable text [list report_arrival -scene [$scene name] -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f pin_low pin_high] != 2} {
                error "port_budgets: no rising arrival of $clock at [get_full_name $pin] in [$scene name]"
            }
            set low  [expr {$low + $pin_low}]
            set high [expr {$high + $pin_high}]
            incr count
        }
        if {$count == 0} {
            error "port_budgets: $clock reaches no register in [$scene name]"
        }
        lappend early [expr {$low / $count}]
        lappend late  [expr {$high / $count}]
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Sets one budget from the clock's mean arrival, measured once a session
# or once an update.
proc ::port_budgets::set_budget {budget} {
    variable means
    variable references
    lassign $budget command clock side delay arguments
    if {$side eq "-min" && [min_at_reference]} {
        if {![dict exists $references $clock]} {
            dict set references $clock [uplevel #0 [list at_mean_arrival $clock]]
        }
        uplevel #0 [list ::port_budgets::$command {*}[dict get $references $clock] $side $delay {*}$arguments]
        return
    }
    if {![dict exists $means $clock]} {
        dict set means $clock [mean_arrival $clock]
        puts [format "port_budgets: %s arrives at %.1f early, %.1f late" $clock {*}[dict get $means $clock]]
    }
    lassign [dict get $means $clock] early late
    set shift [expr {$side eq "-max" ? $late : $early}]
    set sign  [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [expr {$delay + $sign * $shift}]
    uplevel #0 [list ::port_budgets::$command -clock $clock $side $value {*}$arguments]
}

# Sets every recorded budget again from the present clock arrivals. Inputs
# arrive later by the mean arrival and outputs are required earlier by it.
proc ::port_budgets::update {} {
    variable budgets
    variable means
    variable references
    set means [dict create]
    set references [dict create]
    dict for {key budget} $budgets {
        set_budget $budget
    }
}

# Early is the least over the loaded corners, so at SS a -min budget takes
# the FF arrival, about 130 ps early at the 2.0 top, and hold repair then
# delays port paths that sign-off, one corner a session, finds met by far.
# A release that sets port_min_at_reference keeps its -min budgets at a
# reference pin, where the timer takes that pin's early arrival at each
# corner, as sign-off does. The pin is chosen again at every update, once
# parasitics are known.
proc ::port_budgets::min_at_reference {} {
    return [expr {[info exists ::port_min_at_reference] && $::port_min_at_reference}]
}

# Records one set_input_delay or set_output_delay call that names a
# reference pin, and sets it at once from the arrivals known so far.
proc ::port_budgets::record {command arguments} {
    variable budgets
    set index [lsearch -exact $arguments -reference_pin]
    if {$index < 0} {
        return [uplevel #0 [list ::port_budgets::$command {*}$arguments]]
    }
    set arguments [lreplace $arguments $index $index+1]

    set index [lsearch -exact $arguments -clock]
    if {$index < 0} {
        error "port_budgets: $command with a reference pin but no clock"
    }
    set clock [get_name [get_clocks [lindex $arguments $index+1]]]
    set arguments [lreplace $arguments $index $index+1]

    set sides {}
    foreach flag {-max -min} {
        set index [lsearch -exact $arguments $flag]
        if {$index >= 0} {
            lappend sides $flag
            set arguments [lreplace $arguments $index $index]
        }
    }
    if {[llength $sides] != 1} {
        error "port_budgets: $command with a reference pin needs exactly one of -max and -min"
    }

    set index [lsearch -regexp $arguments {^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$}]
    if {$index < 0} {
        error "port_budgets: $command with a reference pin and no delay value"
    }
    set delay [lindex $arguments $index]
    set arguments [lreplace $arguments $index $index]

    set budget [list $command $clock [lindex $sides 0] $delay $arguments]
    dict set budgets [list $command $clock [lindex $sides 0] $arguments] $budget
    set_budget $budget
}

if {[info commands ::port_budgets::set_input_delay] eq ""} {
    rename ::set_input_delay  ::port_budgets::set_input_delay
    rename ::set_output_delay ::port_budgets::set_output_delay
    proc ::set_input_delay {args} {
        ::port_budgets::record set_input_delay $args
    }
    proc ::set_output_delay {args} {
        ::port_budgets::record set_output_delay $args
    }
}
