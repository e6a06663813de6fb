# Paths from port to port, placed by their pins
#
# mc_last to mc_ready runs through the block in one gate (the locked testbench keeps it
# combinational), with 869 - 760 - 28 = 81 ps at 869 ps for input buffer, logic, output buffer and
# wire. The constraints time it with the common clock credit that sign-off takes
# (flow/constraints/dcmp.sdc, last section), so hold repair treats it as any other path.
# PORT_PATHS names such paths as pairs FROM>TO.

# place the cells of every such path beside its pins, in path order from the input pin to the
# output pin, for the detailed placer to legalise: the placer had put mc_last to mc_ready's three
# cells 15 um east of their pins (layout r30), 15 ps of wire on a path of 81 ps
proc place_port_paths {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]] core_left core_right
    foreach pair $::env(PORT_PATHS) {
        lassign [split $pair >] from to
        set ends {}
        foreach port [list $from $to] {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} {
                error "port_paths: no pin $port"
            }
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        lassign $ends start end
        set paths [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max -group_path_count 1]
        set cells {}
        foreach pin [[[lindex $paths 0] path] pins] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [[sta::sta_to_db_inst [$pin instance]] getName]
            if {[lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
        }
        # the path's pins run from its end to its start
        set cells [lreverse $cells]
        set count [llength $cells]
        set index 0
        foreach name $cells {
            set inst [$block findInst $name]
            set share [expr {($index + 0.5) / $count}]
            set x [expr {[lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $share}]
            set y [expr {int([lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $share)}]
            set x [expr {int(min(max($x, $core_left), $core_right - [[$inst getMaster] getWidth]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr index
        }
        puts [format "port paths: %s: %d cells placed between the pins (%.2f, %.2f) and (%.2f, %.2f) um: %s" $pair $count \
            [expr {double([lindex $start 0]) / $dbu}] [expr {double([lindex $start 1]) / $dbu}] \
            [expr {double([lindex $end 0]) / $dbu}] [expr {double([lindex $end 1]) / $dbu}] $cells]
    }
}
