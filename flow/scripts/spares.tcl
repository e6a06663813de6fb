# Spare cells for later metal-only changes
#
# Sourced by the placement stage after the first global placement and before the scan chains are
# stitched. Clusters of spare cells are put where the placed logic is:
#   0. one cluster at the centre of the apb_clk registers (the APB corner), whose flops take apb_clk;
#   1. reach: clusters picked greedily, each where it covers the most functional cells not yet within
#      SPARE_REACH um of a cluster (SPARE_COVER um where a layout sets it smaller, to leave room for
#      the cells that repair and legalisation add and move), until every functional cell is within
#      reach; a cluster whose disc
#      held at least SPARE_FULL_CELLS such cells gets the full mix, the others (stragglers at the edges
#      of the logic) the small mix;
#   2. density: SPARE_DENSE_CLUSTERS more, full, picked the same way with SPARE_DENSE_REACH, which puts
#      them where the logic is densest.
# Candidate places are the standard-cell areas found by query: the points of the rows, which the
# floorplan cut around the macros and their halos (the pass-through bands included). A full cluster
# holds SPARE_GATES and SPARE_FLOPS, a small one SPARE_SMALL_GATES and SPARE_SMALL_FLOPS, each with one
# SPARE_TIE cell, placed FIXED on free sites of the nearest rows, so that later stages place and route
# around them and no later change moves them.
# - gate inputs and flop D pins are tied to the cluster's own tie cell (its net spare_<cluster>_low);
#   gate outputs are left open; the gates, the tie cell and the tie net are dont_touch;
# - the flops take the clock of their region (that of the nearest functional register) on its root
#   net, so that the tree builder clocks them, and scan_en; the scan stitching then threads them into
#   their own domain's chains. They are not dont_touch (a dont_touch flop stops the tree builder).
# Spare cells are named spare_<cluster>_tie, spare_<cluster>_g<index>_<cell> and spare_<cluster>_dff<index>;
# the census counts them as their own class.

namespace eval spares {}

# functional standard cells: everything placed but macros, taps and earlier spares
proc spares::functional {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match $::env(TAP_CELL) [$master getName]]
                || [string match spare_* [$inst getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc spares::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cells that later stages may not move (taps, macros, spares), by row, as x intervals
proc spares::index_fixed {block} {
    variable taken
    array unset taken
    foreach row [$block getRows] {
        set taken([[$row getBBox] yMin]) {}
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            add_taken $block [$inst getBBox]
        }
    }
}

proc spares::add_taken {block box} {
    variable taken
    foreach y [array names taken] {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            lappend taken($y) [list [$box xMin] [$box xMax]]
        }
    }
}

# free intervals of a row: its extent less the cells that later stages may not move
proc spares::free_intervals {block row} {
    variable taken
    set box [$row getBBox]
    set free {}
    set at [$box xMin]
    foreach piece [lsort -integer -index 0 $taken([$box yMin])] {
        lassign $piece a b
        if {$b <= [$box xMin] || $a >= [$box xMax]} {
            continue
        }
        if {$a > $at} {
            lappend free [list $at $a]
        }
        set at [expr {max($at, $b)}]
    }
    if {$at < [$box xMax]} {
        lappend free [list $at [$box xMax]]
    }
    return $free
}

# place a list of masters as abutting cells in the free row space nearest to (x, y); returns the
# instances' locations as {master x y orient}
proc spares::fit {block x y masters} {
    set width 0
    foreach master $masters {
        incr width [$master getWidth]
    }
    set best ""
    set best_cost 1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$dy > 4 * [$block getDbUnitsPerMicron]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        foreach interval [free_intervals $block $row] {
            lassign $interval a b
            if {$b - $a < $width} {
                continue
            }
            # start on the site grid as near the centre as the interval allows
            set start [expr {$x - $width / 2}]
            set start [expr {max($a, min($b - $width, $start))}]
            set start [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
            if {$start + $width > $b} {
                set start [expr {$origin + int(floor(double($b - $width - $origin) / $site)) * $site}]
            }
            if {$start < $a} {
                continue
            }
            set cost [expr {abs($start + $width / 2 - $x) + 2 * $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row $start]
            }
        }
    }
    # a cluster splits over two rows, its first half where it fits best and the second half beside
    # it, where no row piece near the point holds it whole, and, in a layout that sets SPARE_SPLIT_AT,
    # where the nearest piece that holds it whole lies farther than that from the point (a band or a
    # channel narrower than a full cluster): then the split wins if its farther half lies nearer
    set split_at 1e18
    if {[info exists ::env(SPARE_SPLIT_AT)] && $::env(SPARE_SPLIT_AT) ne ""} {
        set split_at [expr {$::env(SPARE_SPLIT_AT) * [$block getDbUnitsPerMicron]}]
    }
    if {($best eq "" || $best_cost > $split_at) && [llength $masters] >= 2} {
        variable taken
        set half [expr {([llength $masters] + 1) / 2}]
        set saved [array get taken]
        set split ""
        if {![catch {fit $block $x $y [lrange $masters 0 [expr {$half - 1}]]} first]} {
            foreach place $first {
                lassign $place master px py
                if {[info exists taken($py)]} {
                    lappend taken($py) [list $px [expr {$px + [$master getWidth]}]]
                }
            }
            if {![catch {fit $block $x $y [lrange $masters $half end]} second]} {
                set split [concat $first $second]
            }
        }
        array unset taken
        array set taken $saved
        if {$split ne ""} {
            set split_cost 0
            foreach part [list $first $second] {
                lassign [lindex $part 0] master0 px0 py0
                lassign [lindex $part end] master1 px1
                set cx [expr {($px0 + $px1 + [$master1 getWidth]) / 2.0}]
                set cy [expr {$py0 + [$master0 getHeight] / 2.0}]
                set split_cost [expr {max($split_cost, abs($cx - $x) + 2 * abs($cy - $y))}]
            }
            if {$best eq "" || $split_cost < $best_cost} {
                return $split
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free row space for a cluster of [llength $masters] cells near ($x, $y)"
    }
    lassign $best row at
    set placed {}
    foreach master $masters {
        lappend placed [list $master $at [[$row getBBox] yMin] [$row getOrient]]
        incr at [$master getWidth]
    }
    return $placed
}

# greedy cover of the cells' buckets: pick, among the candidates, the one whose disc of the given
# radius holds the most cells not yet covered; mark them covered; stop at the count or when nothing
# is left to cover
proc spares::cover {radius limit} {
    variable bucket
    variable count
    variable covered
    variable candidates
    variable step
    set picked {}
    set reach [expr {int(ceil(double($radius) / $step))}]
    while {[llength $picked] < $limit} {
        set best ""
        set best_gain 0
        foreach candidate $candidates {
            lassign $candidate i j
            set gain 0
            for {set di -$reach} {$di <= $reach} {incr di} {
                for {set dj -$reach} {$dj <= $reach} {incr dj} {
                    if {($di * $di + $dj * $dj) * $step * $step > $radius * $radius} {
                        continue
                    }
                    set key "[expr {$i + $di}],[expr {$j + $dj}]"
                    if {[info exists count($key)] && !$covered($key)} {
                        incr gain $count($key)
                    }
                }
            }
            if {$gain > $best_gain} {
                set best_gain $gain
                set best $candidate
            }
        }
        if {$best eq ""} {
            break
        }
        mark $best $radius
        lappend picked [list $best $best_gain]
    }
    return $picked
}

proc spares::mark {candidate radius} {
    variable count
    variable covered
    variable step
    lassign $candidate i j
    set reach [expr {int(ceil(double($radius) / $step))}]
    for {set di -$reach} {$di <= $reach} {incr di} {
        for {set dj -$reach} {$dj <= $reach} {incr dj} {
            set key "[expr {$i + $di}],[expr {$j + $dj}]"
            if {($di * $di + $dj * $dj) * $step * $step <= $radius * $radius && [info exists count($key)]} {
                set covered($key) 1
            }
        }
    }
}

# the root net of a clock: the net of its port
proc spares::root_net {block clock} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on the clock port $clock"
    }
    return [$bterm getNet]
}

proc spares::insert {block} {
    variable bucket
    variable count
    variable covered
    variable candidates
    variable step
    set dbu [$block getDbUnitsPerMicron]
    set step_um 2.16
    set step [expr {$step_um}]
    set unit [expr {int($step_um * $dbu)}]
    set report [open $::env(FLOW_DIR)/spares.rpt w]
    index_fixed $block

    # functional cells by bucket
    set functional [functional $block]
    foreach inst $functional {
        lassign [centre $inst] x y
        set key "[expr {$x / $unit}],[expr {$y / $unit}]"
        if {![info exists count($key)]} {
            set count($key) 0
            set covered($key) 0
        }
        incr count($key)
    }

    # with SPARE_COVER_PORTS set, each signal port counts as a cell where its pin is: the buffers that
    # the placement stage puts on the ports come after the spares, next to the pins
    if {[info exists ::env(SPARE_COVER_PORTS)] && $::env(SPARE_COVER_PORTS)} {
        set ports 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$bterm getBBox]
            set key "[expr {([$box xMin] + [$box xMax]) / 2 / $unit}],[expr {([$box yMin] + [$box yMax]) / 2 / $unit}]"
            if {![info exists count($key)]} {
                set count($key) 0
                set covered($key) 0
            }
            incr count($key)
            incr ports
        }
        puts $report "ports counted as cells at their pins: $ports"
    }

    # candidates: bucket centres that lie on a row
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set j [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
        for {set i [expr {[$box xMin] / $unit}]} {$i <= [$box xMax] / $unit} {incr i} {
            set cx [expr {$i * $unit + $unit / 2}]
            if {$cx > [$box xMin] && $cx < [$box xMax]} {
                set seen($i,$j) 1
            }
        }
    }
    foreach key [array names seen] {
        lappend candidates [split $key ,]
    }
    set candidates [lsort -integer -index 0 [lsort -integer -index 1 $candidates]]
    puts $report "functional cells: [llength $functional]; candidate places: [llength $candidates] on a $step_um um grid"

    # 0: the APB corner, at the centre of the apb_clk registers
    set apb_sum_x 0
    set apb_sum_y 0
    set apb_count 0
    foreach inst $functional {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        set domain($inst) $clock
        if {$clock eq "apb_clk"} {
            lassign [centre $inst] x y
            incr apb_sum_x $x
            incr apb_sum_y $y
            incr apb_count
        }
    }
    if {!$apb_count} {
        error "spares: no apb_clk register found"
    }
    set ax [expr {$apb_sum_x / $apb_count}]
    set ay [expr {$apb_sum_y / $apb_count}]
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
        lassign $candidate i j
        set distance [expr {hypot($i * $unit + $unit / 2 - $ax, $j * $unit + $unit / 2 - $ay)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    set picked [list [list $best apb full]]
    set radius $::env(SPARE_REACH)
    if {[info exists ::env(SPARE_COVER)] && $::env(SPARE_COVER) ne ""} {
        set radius $::env(SPARE_COVER)
    }
    mark $best $radius

    # 1: reach, with the full mix where the disc held at least SPARE_FULL_CELLS cells not yet covered
    foreach item [cover $radius 1000] {
        lassign $item candidate gain
        lappend picked [list $candidate reach [expr {$gain >= $::env(SPARE_FULL_CELLS) ? "full" : "small"}]]
    }
    set reach_count [llength $picked]

    # 2: density, full mix
    foreach key [array names covered] {
        set covered($key) 0
    }
    foreach item $picked {
        mark [lindex $item 0] $::env(SPARE_DENSE_REACH)
    }
    foreach item [cover $::env(SPARE_DENSE_REACH) $::env(SPARE_DENSE_CLUSTERS)] {
        lappend picked [list [lindex $item 0] density full]
    }
    puts $report "clusters: [llength $picked] ($reach_count for reach within $radius um, the APB corner's\
        included; [expr {[llength $picked] - $reach_count}] for density within $::env(SPARE_DENSE_REACH) um)"

    # registers with their clocks, for each cluster's clock
    set registers {}
    foreach inst [array names domain] {
        lappend registers [list $inst {*}[centre $inst] $domain($inst)]
    }

    # build each cluster
    set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
    foreach {mix names} [list full [concat $::env(SPARE_GATES) $::env(SPARE_FLOPS)] \
            small [concat $::env(SPARE_SMALL_GATES) $::env(SPARE_SMALL_FLOPS)]] {
        set masters($mix) [list $tie_master]
        foreach name $names {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                error "spares: no master $name"
            }
            lappend masters($mix) $master
        }
    }
    set scan_en [[$block findBTerm scan_en] getNet]
    set k 0
    set total 0
    puts $report [format "%-9s %-8s %-5s %9s %9s  %-8s %s" cluster kind mix x_um y_um clock cells]
    foreach item $picked {
        lassign $item candidate kind mix
        lassign $candidate i j
        set x [expr {$i * $unit + $unit / 2}]
        set y [expr {$j * $unit + $unit / 2}]
        if {$kind eq "apb"} {
            set clock apb_clk
        } else {
            set clock ""
            set nearest 1e18
            foreach register $registers {
                lassign $register inst rx ry rclock
                set distance [expr {hypot($rx - $x, $ry - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set clock $rclock
                }
            }
        }
        set root [root_net $block $clock]
        # the tie net's name differs from every instance's: with a net and an instance of one name,
        # sign-off's timer found no parasitics on the net's loads
        set tie_net [odb::dbNet_create $block "spare_${k}_low"]
        set index 0
        set flops 0
        set cells 0
        foreach place [fit $block $x $y $masters($mix)] {
            lassign $place master px py orient
            set mname [$master getName]
            if {$master eq $tie_master} {
                set name "spare_${k}_tie"
            } elseif {[string match SDF* $mname]} {
                set name "spare_${k}_dff$flops"
                incr flops
            } else {
                set name "spare_${k}_g${index}_[lindex [split $mname _] 0]"
                incr index
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $px $py
            $inst setPlacementStatus FIRM
            add_taken $block [$inst getBBox]
            incr cells
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set pin [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$master eq $tie_master} {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $tie_net
                    }
                } elseif {[string match SDF* $mname]} {
                    switch $pin {
                        CLK {$iterm connect $root}
                        SE {$iterm connect $scan_en}
                        D {$iterm connect $tie_net}
                    }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {![string match SDF* $mname]} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        incr total $cells
        puts $report [format "%-9s %-8s %-5s %9.2f %9.2f  %-8s %d" spare_$k $kind $mix [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] $clock $cells]
        incr k
    }
    puts $report "spare cells: $total in $k clusters, against [llength $functional] functional cells\
        ([format %.2f [expr {100.0 * $total / [llength $functional]}]]% of them)"
    close $report
    puts "spares: $total cells in $k clusters"
}

# the farthest functional cell from its nearest cluster (the box around the cluster's cells), after
# legalisation
proc spares::reach_report {block} {
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([0-9]+)_} [$inst getName] -> k]} {
            set box [$inst getBBox]
            if {![info exists area($k)]} {
                set area($k) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign $area($k) x0 y0 x1 y1
            set area($k) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    set worst 0
    set worst_name ""
    set beyond 0
    foreach inst [functional $block] {
        lassign [centre $inst] x y
        set nearest 1e18
        foreach k [array names area] {
            lassign $area($k) x0 y0 x1 y1
            set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
            set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
        if {$nearest > $::env(SPARE_REACH) * $dbu} {
            incr beyond
        }
    }
    set report [open $::env(FLOW_DIR)/spares.rpt a]
    set line [format "reach after legalisation: farthest functional cell %s at %.2f um from a cluster;\
        %d of %d cells beyond %s um" $worst_name [expr {$worst / $dbu}] $beyond [llength [functional $block]] \
        $::env(SPARE_REACH)]
    puts $report $line
    close $report
    puts "spares: $line"
}
