# Scan chains ordered by clock arrival, once the tree is built
#
# The placement stage stitches each chain in a serpentine by place, before any clock tree. A hop from
# one scan flop to the next (QN to SI, a few um of wire) then meets hold only if the capturing flop
# is clocked no later than the launching one by about its clock-to-output delay less the hold time,
# the uncertainty and the margin, and hops that cross from one leaf of the tree to a later one take
# hold buffers. Once the tree is built, each chain keeps its flops (so its length, domain and end
# ports stay) and takes them again in falling order of clock arrival at the fast corner, in bins of
# CTS_SCAN_ORDER_BIN ps, latest first; within a bin each next flop is the nearest to the one before, so
# that the chain keeps short wires. A hop then launches from a flop clocked no earlier than the one
# that captures, or at most a bin's width earlier, which its clock-to-output delay covers. A chain
# still never ends on the first stage of a synchroniser.

namespace eval scan_order {}

proc scan_order::is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# the scan inputs (SI iterms) and scan_out ports reached from a net, through repeaters
proc scan_order::reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[reached [$out getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

# {k {flop ...}} of every chain, traced from scan_in[k] to scan_out[k]
proc scan_order::chains {block} {
    set chains {}
    for {set k 0} {[set port [$block findBTerm "scan_in\[$k\]"]] ne "NULL"} {incr k} {
        set flops {}
        set net [$port getNet]
        while 1 {
            set next [reached $net]
            if {[llength $next] != 1} {
                error "scan_order: chain $k: [llength $next] scan loads after [$net getName]"
            }
            set item [lindex $next 0]
            if {[string match *dbBTerm* $item]} {
                if {[$item getName] ne "scan_out\[$k\]"} {
                    error "scan_order: chain $k ends at [$item getName]"
                }
                break
            }
            set inst [$item getInst]
            lappend flops $inst
            if {[llength $flops] > 100000} {
                error "scan_order: chain $k does not end"
            }
            set net [[$inst findITerm QN] getNet]
        }
        dict set chains $k $flops
    }
    return $chains
}

# {flop arrival} at a corner, midway between early and late, in ps, for both clocks
proc scan_order::arrivals {corner} {
    set found {}
    foreach clock {core_clk apb_clk} {
        set sinks [::clock_arrival::sinks $clock]
        set key ""
        foreach candidate [dict keys $sinks] {
            if {[string equal -nocase $candidate $corner]} {
                set key $candidate
            }
        }
        if {$key eq ""} {
            error "scan_order: no arrivals of $clock at $corner"
        }
        dict for {pin time} [dict get $sinks $key] {
            dict set found [[sta::sta_to_db_inst [$pin instance]] getName] $time
        }
    }
    return $found
}

# hops of every chain whose capturing flop is clocked later than the launching one, by steps of 5 ps
proc scan_order::hop_report {chains arrivals label} {
    set late 0
    set hops 0
    set worst 0.0
    foreach {k flops} $chains {
        for {set i 1} {$i < [llength $flops]} {incr i} {
            set from [[lindex $flops [expr {$i - 1}]] getName]
            set to [[lindex $flops $i] getName]
            if {![dict exists $arrivals $from] || ![dict exists $arrivals $to]} {
                error "scan_order: no clock arrival of $from or $to"
            }
            set gap [expr {[dict get $arrivals $to] - [dict get $arrivals $from]}]
            incr hops
            if {$gap > 0} {
                incr late
                set bin [expr {int($gap / 5) * 5}]
                dict incr bins $bin
            }
            set worst [expr {max($worst, $gap)}]
        }
    }
    set line [format "scan order %s: %d hops, %d capture later than launch, latest by %.1f ps" $label $hops $late $worst]
    if {[info exists bins]} {
        append line "; by 5 ps steps:"
        foreach bin [lsort -integer [dict keys $bins]] {
            append line " $bin+:[dict get $bins $bin]"
        }
    }
    puts $line
    return $line
}

# the chains again, each in falling order of clock arrival; writes the chain report
proc scan_order::restitch {block chains arrivals report_path} {
    set report [open $report_path w]
    dict for {k flops} $chains {
        # bins of CTS_SCAN_ORDER_BIN ps of arrival, latest first; within a bin, each next flop the nearest
        # to the one before
        set bins {}
        foreach inst $flops {
            set arrival [dict get $arrivals [$inst getName]]
            dict lappend bins [expr {int(floor($arrival / $::env(CTS_SCAN_ORDER_BIN)))}] $inst
        }
        set ordered {}
        set at [[lindex $flops 0] getLocation]
        foreach bin [lsort -integer -decreasing [dict keys $bins]] {
            set left [dict get $bins $bin]
            while {[llength $left]} {
                set best 0
                set best_distance 1e18
                set index 0
                foreach inst $left {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $index
                    }
                    incr index
                }
                set inst [lindex $left $best]
                lappend ordered $inst
                set at [$inst getLocation]
                set left [lreplace $left $best $best]
            }
        }
        # a chain never ends on the first stage of a synchroniser (data from a port or another domain)
        set end [llength $ordered]
        while {[scan_order::first_stage [lindex $ordered [incr end -1]]]} {
            if {$end == 0} {
                error "scan_order: chain $k holds synchroniser first stages only"
            }
        }
        set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]

        # the net into the first flop's SI, and the load that takes the chain to scan_out[k]
        set in_net [[[lindex $flops 0] findITerm SI] getNet]
        set out_load [scan_order::out_load $block $k]

        # disconnect every SI of the chain, then connect them in the new order, each to the QN net of
        # the flop before; repeaters left driving nothing on the old way are taken out
        set old_nets {}
        foreach inst $flops {
            set si [$inst findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
        }
        set net $in_net
        foreach inst $ordered {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }
        lassign $out_load kind object
        if {$kind eq "iterm"} {
            lappend old_nets [$object getNet]
        }
        $object disconnect
        $object connect $net
        set removed [scan_order::remove_dead $old_nets]
        if {$removed} {
            puts "scan order: chain $k: $removed repeaters left driving nothing taken out"
        }
        puts $report [format "chain %2d on %s: %4d flops, from %s to %s" $k [scan_order::clock_of [lindex $ordered 0]] \
            [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    }
    close $report
}

# the load that takes a chain to scan_out[k]: the port itself where the port's net is a flop's QN
# net, else the input pin of the buffer that drives the port net alone (the port's output buffer);
# a repeater that drives other loads too is never moved
proc scan_order::out_load {block k} {
    set port [$block findBTerm "scan_out\[$k\]"]
    set net [$port getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "scan_order: scan_out\[$k\] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        return [list bterm $port]
    }
    if {![is_repeater $inst] || [llength [$net getITerms]] != 1} {
        error "scan_order: scan_out\[$k\] is driven by [$inst getName], not a flop or a buffer of its own"
    }
    return [list iterm [$inst findITerm A]]
}

# take out repeaters whose output drives nothing, and then those that fed only them; returns the count
proc scan_order::remove_dead {nets} {
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[catch {$net getName}] || [llength [$net getBTerms]]} {
                continue
            }
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads || $driver eq "" || ![is_repeater $driver] || [$driver isDoNotTouch]} {
                continue
            }
            set input [[$driver findITerm A] getNet]
            [$driver findITerm A] disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} {
                lappend next $input
            }
        }
        set nets $next
    }
    return $removed
}

# a flop whose D comes from a port or from a register of another clock, through repeaters
proc scan_order::first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return [expr {[scan_order::clock_of $driver] ne [scan_order::clock_of $inst]}]
        }
        if {![is_repeater $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# the clock port behind a flop's clock pin, through the tree's buffers and clock gates
proc scan_order::clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return ""
}
