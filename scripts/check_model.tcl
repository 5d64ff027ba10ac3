# ============================================================================
# check_model.tcl
# Timing model against flat timing at the ports
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]
start_check check-model scripts/check_model.tcl

set tolerance [setting MODEL_TOLERANCE_PS]
set listed    [setting MODEL_LISTED]

# One file a session from port_timing.tcl, with the worst setup and hold
# slack at every port, or - where no path is timed.
proc read_session {path} {
    set found [dict create ports [dict create]]
    foreach line [split [read_file $path] \n] {
        if {[string match #* $line] || $line eq ""} {
            continue
        }
        set fields [split $line \t]
        switch [lindex $fields 0] {
            session {
                dict set found corner [lindex $fields 2]
            }
            annotation {
                dict set found bare [lindex $fields 1]
                dict set found example [lindex $fields 2]
            }
            input - output {
                if {[llength $fields] != 4} {
                    give_up "$path: cannot read '$line'"
                }
                lassign $fields direction port setup hold
                foreach value [list $setup $hold] {
                    if {$value ne "-" && ![string is double -strict $value]} {
                        give_up "$path: cannot read '$line'"
                    }
                }
                dict set found ports $port [list $direction $setup $hold]
            }
            default {
                give_up "$path: cannot read '$line'"
            }
        }
    }
    if {![dict exists $found corner] || [dict size [dict get $found ports]] == 0} {
        give_up "$path holds no session"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

set summary_rows {}
set miss_rows {}
set results [setting MODEL_RESULTS]
if {[llength $results] % 3 != 0 || [llength $results] == 0} {
    give_up "MODEL_RESULTS holds no list of corner, model and flat files"
}

foreach {corner model_file flat_file} $results {
    set model [read_session $model_file]
    set flat  [read_session $flat_file]
    foreach session [list $model $flat] path [list $model_file $flat_file] {
        if {[dict get $session corner] ne $corner} {
            give_up "$path was timed at [dict get $session corner], not $corner"
        }
    }

    # The flat block must be fully extracted, or its figures mean nothing.
    if {![dict exists $flat bare]} {
        give_up "$flat_file has no annotation line"
    }
    if {[dict get $flat bare] > 0} {
        fail "$corner: [dict get $flat bare] loaded drivers of the flat block without parasitics,\
            first [dict get $flat example]"
    }

    set model_ports [dict get $model ports]
    set flat_ports  [dict get $flat ports]
    foreach port [dict keys $flat_ports] {
        if {![dict exists $model_ports $port]} {
            fail "$corner: port $port is missing from the model"
        }
    }

    # Largest difference of each check, with model less flat, so a positive
    # difference is an optimistic model.
    foreach kind {{input setup} {input hold} {output setup} {output hold}} {
        dict set worst $kind [list 0 0.0 - - - 0]
    }
    foreach port [lsort -dictionary [dict keys $model_ports]] {
        if {![dict exists $flat_ports $port]} {
            fail "$corner: the model has port $port, which the block lacks"
            continue
        }
        lassign [dict get $model_ports $port] direction model_setup model_hold
        lassign [dict get $flat_ports $port] flat_direction flat_setup flat_hold
        if {$direction ne $flat_direction} {
            fail "$corner: port $port is an $direction of the model and an $flat_direction of the block"
            continue
        }
        foreach check {setup hold} model_slack [list $model_setup $model_hold] \
                flat_slack [list $flat_setup $flat_hold] {
            set kind [list $direction $check]
            if {$model_slack eq "-" && $flat_slack eq "-"} {
                continue
            }
            if {$model_slack eq "-" || $flat_slack eq "-"} {
                set side [expr {$model_slack eq "-" ? "the block alone" : "the model alone"}]
                fail "$corner: $direction $port $check is timed by $side"
                lappend miss_rows [list $corner $direction $port $check $flat_slack $model_slack -]
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            lassign [dict get $worst $kind] count largest at worst_flat worst_model missed
            incr count
            if {$worst_flat eq "-" || $flat_slack < $worst_flat} {
                set worst_flat $flat_slack
            }
            if {$worst_model eq "-" || $model_slack < $worst_model} {
                set worst_model $model_slack
            }
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set at $port
            }
            if {abs($difference) > $tolerance} {
                incr missed
                fail [format "%s: %s %s %s slack %.2f ps in the model, %.2f ps flat" \
                    $corner $direction $port $check $model_slack $flat_slack]
                lappend miss_rows [list $corner $direction $port $check $flat_slack $model_slack \
                    [format %.2f $difference]]
            }
            dict set worst $kind [list $count $largest $at $worst_flat $worst_model $missed]
        }
    }

    foreach kind [dict keys $worst] {
        lassign [dict get $worst $kind] count largest at worst_flat worst_model missed
        if {$count == 0} {
            fail "$corner: no port has a timed $kind check"
        }
        lappend summary_rows [list $corner {*}$kind $count $worst_flat $worst_model \
            [format %.2f $largest] $at $missed [expr {$count > 0 && $missed == 0 ? "pass" : "FAIL"}]]
    }
}

add_table "Port slack with zero budgets, model against flat block, in ps, tolerance $tolerance ps." \
    {Corner Direction Check Ports "Flat worst" "Model worst" "Largest difference" Port Missed Result} \
    $summary_rows
if {[llength $miss_rows] > 0} {
    add_table "Ports outside the tolerance, first $listed, difference model less flat." \
        {Corner Direction Port Check Flat Model Difference} [lrange $miss_rows 0 [expr {$listed - 1}]]
}
finish_check
