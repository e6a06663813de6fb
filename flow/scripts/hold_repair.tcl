# Hold repair of a layout stage, on the kit's hold cells first where the layout's settings admit them
#
# The layout's dont-use list (LAYOUT_DONT_USE) bars every "xp" cell, and with the weak gates the kit's
# hold cells HB1xp67 to HB4xp67, so that hold repair pads with BUFx2 (about 14 ps at FF for 0.073 um2,
# where HB4xp67 gives about 35 ps for 0.102 um2). HOLD_CELLS names cells that hold repair alone may
# use; setup repair and buffering keep the list as it is.
# A hold repair pass takes one buffer for the whole pass, the best delay at FF for its area, and pads
# an end only where setup at SS has room for that buffer's delay (HB4xp67 about 95 ps at SS, BUFx2
# about 30 ps). A pass with the hold cells is therefore followed by one with the layout's list, for
# the ends that the first left (the mc_data trunks' branches and fill registers, next to the
# derivative's tightest setup). Each pass prints the cells that it added, by master, and the worst
# hold slack after it.
# Without HOLD_CELLS (the base layout) the stage makes its one repair as before.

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
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$args
    report $stage "pass 2 (the layout's list)" $before
}
