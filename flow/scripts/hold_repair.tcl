# Hold repair of a layout stage, on the kit's hold cells first

# HOLD_CELLS frees the kit's hold cells, barred with every "xp" cell by the dont-use list, for hold
# repair alone. Hold repair pads no end whose setup at SS has no room for the pad, and a hold cell is
# slower there than the list's buffers, so a pass on the list follows for ends that still miss the
# margin. Without -hold_missed_only that pass also pads ends that meet the margin narrowly, to keep
# slack in hand (RSZ-9495): on release 1.5's layouts no end had missed the margin, and it padded only
# such ends, on the global routes. HOLD_SECOND_MISSED_ONLY=1 gives it the option.
# Without HOLD_CELLS the stage makes its one repair.

namespace eval hold_repair {}

# instances of the block by master name
proc hold_repair::masters {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

# print what a pass added and removed, and the worst hold slack after it
proc hold_repair::report {stage pass before} {
    set after [masters]
    set added {}
    set total 0
    foreach master [lsort [dict keys $after]] {
        set old [expr {[dict exists $before $master] ? [dict get $before $master] : 0}]
        set change [expr {[dict get $after $master] - $old}]
        if {$change != 0} {
            lappend added "$master $change"
            incr total $change
        }
    }
    foreach master [lsort [dict keys $before]] {
        if {![dict exists $after $master]} {
            lappend added "$master -[dict get $before $master]"
            incr total [expr {-[dict get $before $master]}]
        }
    }
    puts [format "hold_repair: %s %s: %d cells net (%s); worst hold %.2f ps" $stage $pass $total \
        [expr {[llength $added] ? [join $added ", "] : "none"}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# the stage's hold repair; args go to each pass
proc hold_repair::run {stage args} {
    if {![info exists ::env(HOLD_CELLS)] || [string trim $::env(HOLD_CELLS)] eq ""} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$args
        return
    }
    set cells [get_lib_cells $::env(HOLD_CELLS)]
    if {![llength $cells]} {
        error "hold_repair: HOLD_CELLS ($::env(HOLD_CELLS)) matches no library cell"
    }
    set before [masters]
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$args
    set_dont_use $::env(HOLD_CELLS)
    report $stage "pass 1 (hold cells $::env(HOLD_CELLS))" $before
    set before [masters]
    if {[info exists ::env(HOLD_SECOND_MISSED_ONLY)] && $::env(HOLD_SECOND_MISSED_ONLY) eq "1"} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only {*}$args
        report $stage "pass 2 (the layout's list, ends that missed the margin)" $before
    } else {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$args
        report $stage "pass 2 (the layout's list)" $before
    }
}
