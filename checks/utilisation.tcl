# Utilisation and SLVT share check

# targets of "dcmp: read-path dictionary word decompressor" (Targets; the derivative's starting
# utilisation in section "Derivative in the narrow outline"): the outline's start is its floorplan
# setting FP_UTILIZATION (54% in the first outline, 60% in the derivative)
set slvt_limit 35.0

proc stop {text} {
    puts "FAIL  inputs          $text"
    puts "CHECK utilisation FAIL: $text"
    exit 1
}
if {![info exists ::env(FP_UTILIZATION)] || ![string is double -strict $::env(FP_UTILIZATION)]} {
    stop "FP_UTILIZATION is not set to a number: the outline's starting utilisation is unknown"
}
set start_utilisation [expr {$::env(FP_UTILIZATION) * 100.0}]
proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

# find the inputs: the final design when it exists, else the placed one
foreach name {KIT_DIR FLOW_DIR} {
    if {![info exists ::env($name)]} {
        stop "$name is not set: run the check through make, which reads flow/flow.mk"
    }
}
set kit $::env(KIT_DIR)
set flow $::env(FLOW_DIR)
if {[info exists ::env(CHECK_DEF)]} {
    set def $::env(CHECK_DEF)
} elseif {[file exists $flow/final.def]} {
    set def $flow/final.def
} else {
    set def $flow/placed.def
    puts "NOTE  no routed design yet ($flow/final.def): measuring the placed design"
}
foreach path [list $kit/lef.list $def] {
    if {![file exists $path]} {
        stop "$path is missing"
    }
}

# read the layout
foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "utilisation: $def"

# sort the instances: macros, taps, fill and decap, and logic cells by threshold voltage
set counts {cells 0 taps 0 fill 0 macros 0 LVT 0 RVT 0 SLVT 0}
set areas {cells 0.0 taps 0.0 fill 0.0 macros 0.0 LVT 0.0 RVT 0.0 SLVT 0.0}
set flavours {L LVT R RVT SL SLVT}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind taps
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } else {
        set kind cells
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] && [dict exists $flavours $suffix]} {
            set flavour [dict get $flavours $suffix]
            dict incr counts $flavour
            dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
        } else {
            lappend unknown $name
        }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# report the instance classes
puts [format "%-8s %8s %12s" class count "area um2"]
foreach kind {cells taps fill macros LVT RVT SLVT} {
    puts [format "%-8s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "%-8s %8s %12.1f" core "" $core_area]

# report the utilisation against the starting figure
# The start holds at the floorplan (check-floorplan); taps, scan, buffers and the tree add to it later.
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilisation [expr {100.0 * $used / $core_area}]
puts [format "NOTE  utilisation   %.1f%% = (%.1f um2 of cells + %.1f um2 of taps + %.1f um2 of macros) / %.1f um2, %+.1f points from the %.0f%% start (reported, not judged)" \
    $utilisation [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area \
    [expr {$utilisation - $start_utilisation}] $start_utilisation]

# judge the SLVT share of the logic cells
set cells [dict get $counts cells]
set failed 0
set checked 2
if {[llength $unknown]} {
    puts "FAIL  flavour       [llength $unknown] cells of no known flavour: [join [lrange [lsort -unique $unknown] 0 4] {, }]"
    incr failed
} else {
    puts "PASS  flavour       every logic cell is LVT, RVT or SLVT"
}
if {!$cells} {
    puts "FAIL  slvt share    no logic cells in $def"
    incr failed
} else {
    set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
    set area_share [expr {100.0 * [dict get $areas SLVT] / [dict get $areas cells]}]
    set text [format "%.1f%% of cells (%d of %d), %.1f%% of their area (limit %.0f%% of cells)" $share \
        [dict get $counts SLVT] $cells $area_share $slvt_limit]
    if {$share > $slvt_limit} {
        puts "FAIL  slvt share    $text"
        incr failed
    } else {
        puts "PASS  slvt share    $text"
    }
}

# finish with the verdict
if {$failed} {
    puts "CHECK utilisation FAIL: $failed of $checked items failed on $def"
    exit 1
}
puts [format "CHECK utilisation PASS: SLVT %.1f%% of cells, utilisation %.1f%% on %s" $share $utilisation $def]
exit 0
