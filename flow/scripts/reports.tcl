# Reports of a layout stage

# estimate or extract the wires of the stage
if {![info exists report_stage]} {
    set report_stage place
}
switch $report_stage {
    place - cts {
        estimate_parasitics -placement
    }
    groute {
        estimate_parasitics -global_routing
    }
    default {
        source $::env(EXTRACT_HOOK)
    }
}
# port budgets count from the clock arrivals on these wires
read_sdc $::env(SDC_FUNC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set timing $::env(FLOW_DIR)/${report_stage}_timing.rpt
set summary [open $::env(FLOW_DIR)/${report_stage}_summary.txt w]

# overall slack with OCV and uncertainty, ideal clocks until the tree is built
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $timing
set wns [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $summary [format "worst_slack_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "wns_ps %.1f" $wns]
puts $summary [format "tns_ps %.1f" $tns]
puts $summary [format "hold_ps %.1f" $hold]
if {$report_stage ne "place"} {
    foreach scene [sta::scenes] {
        puts $summary [format "setup_ps_%s %.1f" [$scene name] [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
        puts $summary [format "hold_ps_%s %.1f" [$scene name] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    report_clock_skew -setup -digits 1 >> $timing
    report_clock_skew -hold -digits 1 >> $timing
}

# worst path into each unit of the pipeline, out of the macros and to the output ports
# Scan pins are left out: scan_en is held in both modes at sign-off and is timed here only for its tree.
foreach {unit pattern} $::env(UNIT_GROUPS) {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        puts $summary "unit $unit: no cell matches $pattern"
        continue
    }
    set ends {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {![regexp {/(SE|SI|CLK|clk|wclk|rclk)$} [get_full_name $pin]]} {
            lappend ends $pin
        }
    }
    set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $summary "unit $unit: no timed path"
        continue
    }
    set path [lindex $paths 0]
    puts $summary [format "unit %-12s slack %7.1f ps from %s to %s" $unit [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set file [open $timing a]
    puts $file "\n==== worst path into $unit"
    close $file
    report_checks -to $ends -path_delay max -fields {slew capacitance fanout} -digits 1 >> $timing
}
foreach {unit master} $::env(READ_GROUPS) {
    set starts [get_cells -filter "ref_name == $master" *]
    set paths [find_timing_paths -from $starts -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $summary "unit $unit: no timed path"
        continue
    }
    set path [lindex $paths 0]
    puts $summary [format "unit %-12s slack %7.1f ps from %s to %s" $unit [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set file [open $timing a]
    puts $file "\n==== worst path out of $unit"
    close $file
    report_checks -from $starts -path_delay max -fields {slew capacitance fanout} -digits 1 >> $timing
}
set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $summary [format "unit %-12s slack %7.1f ps from %s to %s" outputs [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# cells, area and utilisation
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {cells 0 flops 0 clock_gates 0 buffers 0 taps 0 macros 0 slvt 0}
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set area [expr {$area + $size}]
    if {[string match SDF* $name] || [string match DFF* $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
        dict incr counts buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
dict for {key value} $counts {
    puts $summary "$key $value"
}
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "utilisation_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]

# routability of the placement, from the router's own estimate
if {$report_stage eq "place"} {
    source $::env(ROUTABILITY_HOOK)
    puts $summary "routable $routable"
}
close $summary
puts [read [open $::env(FLOW_DIR)/${report_stage}_summary.txt]]
