# Cells and routing demand region by region: the bands and channels that the macros leave
#
# REGIONS_ODB    a saved layout stage (placed, clock tree, global route or final database)
# REGIONS_OUT    report file (one line per region, tab-separated)
# REGIONS_GUIDES the global route's guides are written here (the database is routed again on its gcell
#                grid, as the route stage does, so that a placed and a routed layout are measured alike)
#
# Regions, from the placed macros: the west band (core edge to the first dictionary column), each lane
# channel between its two banks in each row, each channel's mouth (the channel's width, 5 um each side
# of the row's edge that faces the centre band), the centre band between the rows (west band to the
# gap), the gap between the last lane and the return buffer, the return buffer's channel between its
# columns, and the east band (return buffer to the core edge). Cells count by their centre; demand is
# the guides' gcell-layer count over the tracks that the gcells hold on M2 to M7, as a share.

set stage_input $::env(REGIONS_ODB)
source flow/scripts/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set cx0 [expr {[$core xMin] / $dbu}]
set cx1 [expr {[$core xMax] / $dbu}]
set cy0 [expr {[$core yMin] / $dbu}]
set cy1 [expr {[$core yMax] / $dbu}]

# macros by row and column
set dict_name [expr {[info exists ::env(DICT_MACRO)] && $::env(DICT_MACRO) ne "" ? $::env(DICT_MACRO) : "fakeram7_256x32"}]
set dict {}
set rbuf {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set item [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    if {$master eq $dict_name} {
        lappend dict $item
    } elseif {$master eq "fakeregfile_64x64"} {
        lappend rbuf $item
    }
}
if {[llength $dict] != 16 || [llength $rbuf] != 4} {
    error "regions: found [llength $dict] dictionary ($dict_name) and [llength $rbuf] return-buffer macros, not 16 and 4"
}
set dict [lsort -real -index 0 $dict]
set north_y0 [tcl::mathfunc::max {*}[lmap m $dict {lindex $m 1}]]
set south_y1 [tcl::mathfunc::min {*}[lmap m $dict {lindex $m 3}]]
set north {}
set south {}
foreach m $dict {
    if {[lindex $m 1] == $north_y0} {lappend north $m} else {lappend south $m}
}
set north_y1 [lindex $north 0 3]
set south_y0 [lindex $south 0 1]
set rbuf [lsort -real -index 0 $rbuf]
set rx0 [lindex $rbuf 0 0]
set rwest_x1 [lindex $rbuf 0 2]
set reast_x0 [lindex $rbuf 3 0]
set rx1 [lindex $rbuf 3 2]
set ry0 [tcl::mathfunc::min {*}[lmap m $rbuf {lindex $m 1}]]
set ry1 [tcl::mathfunc::max {*}[lmap m $rbuf {lindex $m 3}]]
set dx0 [lindex $north 0 0]
set dx1 [lindex $north end 2]

# regions: name x0 y0 x1 y1
set regions {}
lappend regions [list west_band $cx0 $cy0 $dx0 $cy1]
for {set lane 0} {$lane < 4} {incr lane} {
    foreach row {north south} lane_no [list $lane [expr {$lane + 4}]] {
        set banks [set $row]
        set b0 [lindex $banks [expr {2 * $lane}]]
        set b1 [lindex $banks [expr {2 * $lane + 1}]]
        set x0 [lindex $b0 2]
        set x1 [lindex $b1 0]
        lassign [expr {$row eq "north" ? [list $north_y0 $north_y1] : [list $south_y0 $south_y1]}] y0 y1
        lappend regions [list lane${lane_no}_channel $x0 $y0 $x1 $y1]
        set edge [expr {$row eq "north" ? $north_y0 : $south_y1}]
        lappend regions [list lane${lane_no}_mouth $x0 [expr {$edge - 5}] $x1 [expr {$edge + 5}]]
    }
}
lappend regions [list centre_band $dx0 $south_y1 $dx1 $north_y0]
lappend regions [list gap $dx1 $cy0 $rx0 $cy1]
lappend regions [list rbuf_channel $rwest_x1 $ry0 $reast_x0 $ry1]
lappend regions [list rbuf_north $rx0 $ry1 $rx1 $cy1]
lappend regions [list rbuf_south $rx0 $cy0 $rx1 $ry0]
lappend regions [list east_band $rx1 $cy0 $cx1 $cy1]

# cells by region, by centre: count and area of functional cells, spares and taps apart
set tap_master $::env(TAP_CELL)
foreach region $regions {
    set name [lindex $region 0]
    set count($name) 0
    set area($name) 0.0
    set spare($name) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || [string match FILL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            if {[string match spare_* [$inst getName]]} {
                incr spare($name)
            } else {
                incr count($name)
                set area($name) [expr {$area($name) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            }
        }
    }
}

# route on the gcell grid and read the guides: one count for each gcell of each layer that a net's
# guide covers
global_route -guide_file $::env(REGIONS_GUIDES) -allow_congestion
set pitch {}
foreach layer {M2 M3 M4 M5 M6 M7} {
    dict set pitch $layer [expr {[[$tech findLayer $layer] getPitch] / $dbu}]
}
set guides [open $::env(REGIONS_GUIDES)]
set gcell 0
array set demand {}
while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} {
        continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {![dict exists $pitch $layer]} {
        continue
    }
    if {!$gcell} {
        set gcell [expr {min($x1 - $x0, $y1 - $y0)}]
    }
    for {set x $x0} {$x < $x1} {incr x $gcell} {
        for {set y $y0} {$y < $y1} {incr y $gcell} {
            set key "[expr {$x / $gcell}],[expr {$y / $gcell}]"
            if {[info exists demand($key)]} {
                dict incr demand($key) $layer
            } else {
                set demand($key) [dict create $layer 1]
            }
        }
    }
}
close $guides
if {!$gcell} {
    error "regions: no guide in $::env(REGIONS_GUIDES)"
}
set g [expr {$gcell / $dbu}]
set tracks 0.0
foreach layer [dict keys $pitch] {
    set tracks [expr {$tracks + $g / [dict get $pitch $layer]}]
}

# report: cells, area, density, demand as mean and worst gcell, share of gcells above 100%
set out [open $::env(REGIONS_OUT) w]
puts $out "# regions of $::env(REGIONS_ODB): gcell [format %.3f $g] um, [format %.0f $tracks] tracks a gcell on M2 to M7"
puts $out "region\tx0\ty0\tx1\ty1\tcells\tarea_um2\tdensity_pct\tspares\tdemand_mean_pct\tdemand_max_pct\tgcells_over_100"
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set size [expr {($x1 - $x0) * ($y1 - $y0)}]
    set sum 0.0
    set worst 0.0
    set cells 0
    set over 0
    for {set i [expr {int(ceil($x0 / $g - 1e-6))}]} {($i + 1) * $g <= $x1 + 1e-6} {incr i} {
        for {set j [expr {int(ceil($y0 / $g - 1e-6))}]} {($j + 1) * $g <= $y1 + 1e-6} {incr j} {
            set used 0
            if {[info exists demand($i,$j)]} {
                foreach {layer n} $demand($i,$j) {
                    incr used $n
                }
            }
            set share [expr {100.0 * $used / $tracks}]
            set sum [expr {$sum + $share}]
            set worst [expr {max($worst, $share)}]
            incr cells
            if {$share > 100} {
                incr over
            }
        }
    }
    # a region narrower than a whole gcell (the derivative's gap) has no demand figure: '-'
    set mean [expr {$cells ? [format %.1f [expr {$sum / $cells}]] : "-"}]
    set worst [expr {$cells ? [format %.1f $worst] : "-"}]
    puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%.1f\t%.1f\t%d\t%s\t%s\t%d" $name $x0 $y0 $x1 $y1 $count($name) \
        $area($name) [expr {$size > 0 ? 100.0 * $area($name) / $size : 0}] $spare($name) $mean $worst $over]
}
close $out
puts "regions: wrote $::env(REGIONS_OUT)"
