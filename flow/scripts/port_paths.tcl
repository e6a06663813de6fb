# Paths from port to port that hold repair leaves alone
#
# mc_last to mc_ready runs through the block in one gate (the locked testbench keeps it
# combinational), and its budget counts from one reference register at both ends. Sign-off takes the
# reference's common clock path off such a path; the flow's timer does not: on r26 it read the path
# 36 ps worse at SS than sign-off, and on r32 the flow read its hold at FF 23.8 ps worse (-3.6
# against +20.2 ps, the flow's bound on the reference register included). It paid for that in
# hold: r26 put a 43.6 ps hold buffer on it, where sign-off read +35.8 ps of hold at FF with the
# buffer and +19.3 ps short of setup at 869 ps. The nets of each path in PORT_PATHS_KEPT (pairs
# FROM>TO) are marked dont_touch around hold repair, so that no hold buffer is put on them; their
# hold is then sign-off's to judge (at least the 6 ps kept for the chip, as everywhere).

proc port_path_nets {pair} {
    lassign [split $pair >] from to
    set paths [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max -group_path_count 1]
    if {[llength $paths] != 1} {
        error "port_paths: no path from $from to $to"
    }
    set nets {}
    foreach pin [[[lindex $paths 0] path] pins] {
        set name [get_full_name $pin]
        set object [expr {[$pin is_top_level_port] ? [get_ports $name] : [get_pins $name]}]
        set net [get_nets -quiet -of_objects $object]
        if {[llength $net] == 1 && [lsearch -exact $nets [get_full_name $net]] < 0} {
            lappend nets [get_full_name $net]
        }
    }
    if {[llength $nets] < 2} {
        error "port_paths: the path from $from to $to has [llength $nets] nets"
    }
    return $nets
}

# mark the nets of every kept path dont_touch and return them
proc keep_port_paths {} {
    set kept {}
    foreach pair $::env(PORT_PATHS_KEPT) {
        set nets [port_path_nets $pair]
        foreach name $nets {
            set_dont_touch [get_nets $name]
        }
        puts "port paths: $pair kept from hold repair: [llength $nets] nets: $nets"
        lappend kept {*}$nets
    }
    return $kept
}

proc release_port_paths {kept} {
    foreach name $kept {
        unset_dont_touch [get_nets $name]
    }
}

# place the cells of every kept path beside its pins, in path order from the input pin to the
# output pin, for the detailed placer to legalise: the placer had put mc_last to mc_ready's three
# cells 15 um east of their pins (layout r30), 15 ps of wire on a path of 81 ps
proc place_port_paths {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]] core_left core_right
    foreach pair $::env(PORT_PATHS_KEPT) {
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
